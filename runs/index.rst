Runs
====

One row for each run that decided something. Timing is at SS (0.63 V, 100 C) with 5% OCV for
setup and at FF for hold, in ps. Area is the standard-cell area without fill. The commit is the
one whose committed files the run was made from. Records of the runs follow the table.
``signoff.csv`` holds the figures that the sign-off's record check compares. Release 1.2's rows
come from its whole runs in one ``make signoff SIGNOFF_FLAGS=--record`` of commit 00d478a, and
the ECO's rows from whole runs of ``arp_beam_eco`` and ``arp_top_eco`` with ``--record`` (commit
1fc5844 holds them). The ``make signoff`` of commits 1fc5844, 6b3a09d and a8cdcdf passed that
check at all four levels. The 1 GHz grade's rows (``arp_beam_1g``, ``arp_top_1g``) come from one
``make signoff SIGNOFF_FLAGS=--record`` of commit d3b3b35 (those of its first pass, from commit
f3407e5, were replaced), and the ``make signoff SIGNOFF_FLAGS=--release`` of commits cbed6e1 and
a2db348 passed that check at both levels.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
     - record
   * - first synthesis
     - 0d4460c
     - arp_beam
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 36,645 cells
     - :doc:`01-first-synthesis`
   * - first placement
     - 2652087
     - arp_beam
     - placement
     - 0.0
     - 0
     - -3.1
     - 0.094 (placer)
     - n/a
     - 58% utilization
     - :doc:`02-partition-closure`
   * - partition final
     - 2652087
     - arp_beam
     - GDS, views
     - +40.7
     - 0
     - +8.2
     - 1,165 edges (global), 0 after detailed route
     - 0
     - 12,555
     - :doc:`02-partition-closure`
   * - bench in sign-off build
     - 46bdc84
     - both
     - bench
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 9 of 11 runs failed
     - :doc:`03-bench-random-streams`
   * - top final
     - 6f1d806
     - arp_top
     - GDS
     - +46.5
     - 0
     - +12.9
     - 0
     - 0
     - 14,304 cells
     - :doc:`04-top-assembly`
   * - flat, budgets v1
     - 6f1d806
     - both
     - flat timing
     - +38.1
     - 0
     - +1.6
     - n/a
     - n/a
     - 1,227 boundary paths worse by over 50 ps
     - :doc:`05-flat-timing-rebudget`
   * - partition sign-off, beam_full
     - 2b0f10c
     - arp_beam
     - whole sign-off, 4 checks failed
     - +53.9
     - 0
     - +8.2
     - n/a
     - 0
     - 6,830
     - :doc:`06-partition-signoff`
   * - partition sign-off, beam_final
     - 0d8ff61
     - arp_beam
     - whole sign-off, record open
     - +3.2
     - 0
     - +6.9
     - n/a
     - 0
     - 6,808
     - :doc:`06-partition-signoff`
   * - top sign-off, top_final
     - 0d8ff61
     - arp_top
     - whole sign-off, DRC and mutants unfinished
     - +51.5
     - 0
     - +10.9
     - n/a
     - 0
     - 14,304 cells
     - :doc:`07-top-signoff`
   * - flat, budgets v2, final layout
     - 0d8ff61
     - both
     - flat timing
     - +40.3
     - 0
     - +3.1
     - n/a
     - n/a
     - 0 boundary paths worse by over 50 ps
     - :doc:`05-flat-timing-rebudget`
   * - partition margin, beam_margin2
     - feb78cd
     - arp_beam
     - routed, sign-off timing
     - +46.7
     - 0
     - +6.8
     - 304 edges at the first global route
     - 0 (router)
     - 12,526
     - :doc:`08-partition-margin`
   * - top repeatability and scan order, final build
     - 01eea3a
     - arp_top
     - routed, sign-off timing and flat
     - +46.0
     - 0
     - +11.3
     - n/a
     - n/a
     - n/a
     - :doc:`09-top-repeat-scan`
   * - make signoff, clean checkout, arp_beam
     - c4553d6
     - arp_beam
     - whole sign-off, SIGNOFF PASS
     - +46.7
     - 0
     - +6.8
     - 304 edges at the first global route
     - 0
     - 6,801
     - :doc:`10-whole-signoff`
   * - make signoff, clean checkout, arp_top
     - c4553d6
     - arp_top
     - whole sign-off, IR failed (3.06%)
     - +106.3
     - 0
     - +0.9
     - n/a
     - 0
     - 4,103
     - :doc:`10-whole-signoff`
   * - top after the grid change, arp_top
     - 77eb769
     - arp_top
     - whole sign-off, SIGNOFF PASS
     - +93.9
     - 0
     - +8.2
     - n/a
     - 0
     - 4,195
     - :doc:`10-whole-signoff`
   * - flat, both levels, final layouts
     - 77eb769
     - both
     - flat timing
     - +37.5
     - 0
     - +5.7
     - n/a
     - n/a
     - 0 boundary paths worse by over 50 ps
     - :doc:`flat-timing`
   * - east SRAM facing the datapath, trial I
     - 4a50575
     - arp_beam
     - routed, flow timing
     - +47.6
     - 0
     - +8.8
     - 7 edges at the first global route, 3 at detailed routing
     - 0 (router)
     - 12,619
     - :doc:`11-east-sram`
   * - make signoff, clean checkout, arp_beam
     - 00d478a
     - arp_beam
     - whole sign-off, SIGNOFF PASS; --release passed
     - +46.6
     - 0
     - +8.0
     - 7 edges at the first global route, 3 at detailed routing
     - 0
     - 6,894
     - :doc:`11-east-sram`
   * - make signoff, clean checkout, arp_top
     - 00d478a
     - arp_top
     - whole sign-off, SIGNOFF PASS; --release passed
     - +85.5
     - 0
     - +6.2
     - n/a
     - 0
     - 4,211
     - :doc:`11-east-sram`
   * - flat, both levels, make signoff
     - 00d478a
     - both
     - flat timing, 1 boundary path over 50 ps worse (50.4, hold at SS)
     - +54.0
     - 0
     - +5.2
     - n/a
     - n/a
     - n/a
     - :doc:`11-east-sram`
   * - make signoff SIGNOFF_FLAGS=--release, clean checkout, arp_beam
     - 765451f
     - arp_beam
     - whole sign-off, SIGNOFF PASS (--release, 29 checks)
     - +46.6
     - 0
     - +8.0
     - 7 edges at the first global route, 3 at detailed routing
     - 0
     - 6,894
     - :doc:`12-output-budgets`
   * - make signoff SIGNOFF_FLAGS=--release, clean checkout, arp_top
     - 765451f
     - arp_top
     - whole sign-off, SIGNOFF PASS (--release, 31 checks)
     - +85.5
     - 0
     - +6.2
     - n/a
     - 0
     - 4,211
     - :doc:`12-output-budgets`
   * - flat, both levels, same make signoff
     - 765451f
     - both
     - flat timing, 0 boundary paths over 50 ps worse
     - +54.0
     - 0
     - +5.2
     - n/a
     - n/a
     - n/a
     - :doc:`12-output-budgets`
   * - make signoff SIGNOFF_FLAGS=--release, clean checkout, both levels
     - 3b84766
     - both
     - whole sign-off, SIGNOFF PASS at arp_beam (29 checks) and arp_top (31 checks), figures as
       at 765451f
     - +46.6, +85.5
     - 0
     - +8.0, +6.2
     - 7 edges at the first global route, 3 at detailed routing
     - 0
     - 6,894, 4,211
     - :doc:`12-output-budgets`
   * - flat, both levels, same make signoff
     - 3b84766
     - both
     - flat timing, 0 boundary paths over 50 ps worse
     - +54.0
     - 0
     - +5.2
     - n/a
     - n/a
     - n/a
     - :doc:`flat-timing`
   * - gate window ECO, eight RVT stages a comparator, registers pulled by their nets alone
     - before 864036d, uncommitted
     - arp_beam_eco
     - ECO route, timing in the ECO's session
     - -138.0
     - n/a
     - +8.9
     - n/a (incremental)
     - 0
     - 100 cells added
     - :doc:`13-gate-window-eco`
   * - gate window ECO, LVT chains, pulled to the gate counter
     - before 864036d, uncommitted
     - arp_beam_eco
     - 11_final, final stage's report
     - -2.2
     - -2.2
     - +8.9
     - n/a (incremental)
     - 0
     - 100 cells added
     - :doc:`13-gate-window-eco`
   * - gate window ECO, chains split at bit 4, data bits from existing nets
     - before 864036d, uncommitted
     - arp_beam_eco
     - 11_final, final stage's report
     - +32.6
     - 0
     - +8.9
     - n/a (incremental)
     - 0
     - 107 cells added
     - :doc:`13-gate-window-eco`
   * - gate window ECO, copies beside far registers
     - 864036d
     - arp_beam_eco
     - 11_final; sign-off of logic, timing, layout and decks passed but frozen (an exception that
       matched nothing)
     - +46.1
     - 0
     - +8.0
     - n/a (incremental)
     - 0
     - 6,911
     - :doc:`13-gate-window-eco`
   * - whole sign-off of the ECO's levels, ``--record``
     - 49ea3b0 (partition), ad54d0d with the layout of 49ea3b0 (top)
     - arp_beam_eco, arp_top_eco
     - SIGNOFF PASS at arp_beam_eco (29 checks) and arp_top_eco (31 checks); the top's first
       run was killed out of memory and run again
     - +46.1, +85.5
     - 0
     - +8.0, +6.2
     - n/a
     - 0
     - 6,911, 4,211
     - :doc:`13-gate-window-eco`
   * - make signoff SIGNOFF_FLAGS=--release, clean checkout, release 1.2 and the ECO
     - 1fc5844
     - arp_beam, arp_top, arp_beam_eco, arp_top_eco
     - whole sign-off, SIGNOFF PASS at arp_beam (29 checks), arp_top (31), arp_beam_eco (30)
       and arp_top_eco (32); release 1.2's DEF as at 3b84766
     - +46.6, +85.5, +46.1, +85.5
     - 0
     - +8.0, +6.2, +8.0, +6.2
     - release 1.2's, unchanged by the ECO
     - 0
     - 6,894, 4,211, 6,911, 4,211
     - :doc:`13-gate-window-eco`
   * - flat, the ECO's layout, same make signoff
     - 1fc5844
     - both
     - flat timing, 0 boundary paths over 50 ps worse
     - +54.0
     - 0
     - +5.0
     - n/a
     - n/a
     - n/a
     - :doc:`flat-timing`
   * - mutants, second draw (``--seed 2``) at the ECO's partition, with the case saturation
     - 6b3a09d
     - arp_beam_eco
     - functional sign-off, 30 of 30 and 19 of 20 caught (29 and 19 at 1fc5844, without the case)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`13-gate-window-eco`
   * - make signoff SIGNOFF_FLAGS=--release, clean checkout on another machine, release 1.2 and
       the ECO
     - 6b3a09d
     - arp_beam, arp_top, arp_beam_eco, arp_top_eco
     - whole sign-off, SIGNOFF PASS at arp_beam (29 checks), arp_top (31), arp_beam_eco (30)
       and arp_top_eco (32); every DEF and view as at 1fc5844
     - +46.6, +85.5, +46.1, +85.5
     - 0
     - +8.0, +6.2, +8.0, +6.2
     - release 1.2's, unchanged by the ECO
     - 0
     - 6,894, 4,211, 6,911, 4,211
     - :doc:`13-gate-window-eco`
   * - flat, the ECO's layout, same make signoff
     - 6b3a09d
     - both
     - flat timing, 0 boundary paths over 50 ps worse
     - +54.0
     - 0
     - +5.0
     - n/a
     - n/a
     - n/a
     - :doc:`flat-timing`
   * - mutants, second draw (``--seed 2``) at the ECO's top, then with the case every_beam
     - 6b3a09d, a8cdcdf
     - arp_top_eco
     - functional sign-off, 27 of 30 and 16 of 20 caught, then 28 of 30 and 17 of 20
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`13-gate-window-eco`
   * - make signoff SIGNOFF_FLAGS=--release, clean checkout, release 1.2 and the ECO, with the
       cases saturation and every_beam
     - a8cdcdf
     - arp_beam, arp_top, arp_beam_eco, arp_top_eco
     - whole sign-off, SIGNOFF PASS at arp_beam (29 checks), arp_top (31), arp_beam_eco (30)
       and arp_top_eco (32); every DEF and view as at 1fc5844
     - +46.6, +85.5, +46.1, +85.5
     - 0
     - +8.0, +6.2, +8.0, +6.2
     - release 1.2's, unchanged by the ECO
     - 0
     - 6,894, 4,211, 6,911, 4,211
     - :doc:`13-gate-window-eco`
   * - flat, the ECO's layout, same make signoff
     - a8cdcdf
     - both
     - flat timing, 0 boundary paths over 50 ps worse
     - +54.0
     - 0
     - +5.0
     - n/a
     - n/a
     - n/a
     - :doc:`flat-timing`
   * - mutants, second draw (``--seed 2``) at release 1.2's top
     - a072567
     - arp_top
     - functional sign-off, 28 of 30 and 16 of 20 caught
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`13-gate-window-eco`
   * - survivor proofs, clean checkout, both releases
     - 1c75345
     - arp_beam, arp_top RTL
     - 16 proofs passed and 6 faults failed, as listed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`14-survivor-proofs`
   * - 1 GHz grade: trial netlist at 1.000 ns, 850 MHz flow unchanged
     - 369e86f
     - arp_beam
     - placement
     - -20.0
     - -170.7
     - -6.3
     - n/a
     - n/a
     - 37,370 cells, 58% utilization
     - :doc:`15-grade-trial`
   * - 1 GHz grade: first assembly, budgets v1
     - c9c69e1
     - arp_beam, arp_top, flat
     - GDS, partition sign-off, flat timing
     - +29.8 (partition sign-off), +37.6 (flat)
     - 0
     - +9.1, +6.0 (flat)
     - 3 edges (global), 1 where detailed routing starts
     - 0
     - 6,845.7
     - :doc:`16-grade-first-pass`
   * - 1 GHz grade: first full pass, budgets v2, RTL freeze
     - f3407e5
     - arp_beam, arp_top, flat
     - GDS, sign-off of both levels, flat timing
     - +36.8 (partition sign-off), +28.9 (flat)
     - 0
     - -28.0 (partition, ``ft_in`` at FF), +0.7 (flat)
     - 3 edges (global), 1 where detailed routing starts
     - 0
     - 6,873.8
     - :doc:`16-grade-first-pass`
   * - strip clock branch
     - e2ba716, with 90e221f
     - arp_beam
     - GDS, partition sign-off
     - +18.5 (partition sign-off)
     - 0
     - +0.4 (partition sign-off, ``ft_in`` at FF)
     - 8 edges (global), 5 where detailed routing starts
     - 0
     - 6,783.1
     - :doc:`18-strip-clock-branch`
   * - layout port figures
     - 90e221f
     - arp_beam
     - GDS
     - +15.0 (layout's final session)
     - 0
     - +2.7 (layout's final session)
     - 8 edges (global), 5 where detailed routing starts
     - 0
     - 
     - :doc:`19-layout-port-figures`
   * - read multiplexer padding
     - 550e76f
     - arp_beam, arp_top, flat
     - GDS, flat timing
     - +20.5 (layout's final session), +11.7 (flat)
     - 0
     - +3.0 (layout's final session), +11.0 (flat)
     - 0 at every global route
     - 0
     - 
     - :doc:`20-read-mux-padding`
   * - survivors of SRAM 1's write enable and the sequencer's row reset
     - e2ba716 (mutants), 62014c8 (proofs)
     - arp_beam_1g, RTL of both releases
     - 28 of 30 and 19 of 20 caught; SRAM 1's mutant shows with ``scan_en`` free, and neither
       survivor proved with ``scan_en`` at 0
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`17-survivor-tests`
   * - survivor proofs by induction and by reset taint
     - 825340b (proofs), a2db348 (make proofs)
     - arp_beam, RTL of release 1.3
     - SRAM 1's rewrite rule proved by induction in 1 s; the row reset term's taint dies 172
       cycles after a release and reaches no port; 27 of 27 proofs and 3 of 3 taint runs as
       expected
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`22-survivor-induction-taint`
   * - make signoff SIGNOFF_FLAGS=--release, clean checkout, release 2.0
     - a2db348 (cbed6e1 passed the same)
     - arp_beam_1g, arp_top_1g, flat
     - whole sign-off, SIGNOFF PASS at both levels (--release, 29 and 31 checks); flat timing and
       own checks passed
     - +23.9 (partition), +49.5 (top), +11.7 (flat)
     - 0
     - +0.6 (partition), +12.3 (top), +11.0 (flat)
     - 0 at every global route
     - 0
     - 6,809.3 (partition), 4,290.0 (top)
     - :doc:`21-release-2.0`

.. toctree::
   :hidden:

   01-first-synthesis
   02-partition-closure
   03-bench-random-streams
   04-top-assembly
   05-flat-timing-rebudget
   06-partition-signoff
   07-top-signoff
   08-partition-margin
   09-top-repeat-scan
   10-whole-signoff
   11-east-sram
   12-output-budgets
   13-gate-window-eco
   14-survivor-proofs
   15-grade-trial
   16-grade-first-pass
   17-survivor-tests
   18-strip-clock-branch
   19-layout-port-figures
   20-read-mux-padding
   21-release-2.0
   22-survivor-induction-taint
   flat-timing
