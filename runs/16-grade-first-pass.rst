First full pass of the 1 GHz grade
==================================

The grade went through every stage at both levels with the 850 MHz scripts, the grade's
constraints and the outline kept by its rule: synthesis, floorplan, scan, grid, placement, clock
tree, routing, fill, GDS and the partition's views, then the top against those views, flat timing
across both levels, and ``signoff run`` of ``arp_beam_1g`` and ``arp_top_1g`` in both modes. The
partition takes under a minute from RTL to its final database and the top about two minutes,
so each budget version below was tried on a whole assembly.

Budgets
-------

Version 1 of the grade (the 850 MHz version 1, ``ft_in`` at 681 ps) gave this first assembly
(commit c9c69e1): flat setup +37.6 ps at SS and hold +6.0 ps at FF, and 469, 8, 391 and 8
boundary slacks more than 50 ps worse than alone (func SS, func FF, shift SS, shift FF). Most
were the sample broadcast, the scan hops between partitions and the moment outputs' hold, as at
850 MHz. The partition's first sign-off run on that layout failed only ``record`` (28 checks
passed), with setup +29.8 ps and hold +9.1 ps.

Inputs were then counted from the mean clock arrival as a number in sessions of one corner, as
the outputs were (run record *Output budgets from the mean clock arrival*), which takes away
the reference register's reconvergence credit. The same layout then read 819, 8, 744 and 8 such
slacks. Version 2 takes each port's largest difference over the eight instances from that run
(*Port budgets of arp_beam*, section 1 GHz grade).

Three assemblies of version 2 were compared:

.. list-table::
   :header-rows: 1

   * - 
     - A
     - B
     - C
     - D (kept)
   * - layout session, maximum figures
     - register
     - mean at SS
     - mean at SS
     - register
   * - ``ft_in`` minimum figure
     - -10
     - -10
     - -25
     - -10
   * - partition final, setup / hold (layout session)
     - +26.1 / -43.9
     - +20.7 / +10.1
     - -31.8 / +2.7
     - +26.1 / -43.9
   * - flat setup at SS / hold at FF
     - +28.9 / +0.7
     - +24.5 / +9.4
     - -17.4 / +2.1
     - +28.9 / +0.7
   * - boundary slacks over 50 ps worse (func SS, FF, shift SS, FF)
     - 0, 0, 0, 0
     - 178, 0, 134, 0
     - 2, 0, 1, 0
     - 0, 0, 0, 0
   * - partition sign-off
     - not run
     - ``slack``: setup -85.3 ps on ``ft_in``
     - not run
     - ``slack``: hold -28.0 ps at FF on ``ft_in``

B and C were wrong in method. A layout session reads the constraints before it extracts its wires,
so the mean as a number was taken early: 210.8 ps at SS in the session against 319.2 ps at
sign-off. The layout then timed the feedthrough inputs 108 ps early, its hold repair took their
setup, and the partition's sign-off found ``ft_in[511]`` at -85.3 ps (512 ends). A was a first, uncommitted try of version 2, B is commit 20169de, and C is B with the lower
minimum. D is A again on the committed files (commit f3407e5 keeps the register in the layout's
sessions), and gives the same layout DEF for DEF.

The open item
-------------

With version 2 every boundary pin is within 50 ps, and flat timing meets setup and hold. The
partition alone misses hold on the feedthrough inputs, by -28.0 ps at FF (508 ends) and -15.1 ps
at TT (370 ends), in both modes::

   fail hold/func/FF: -0.028047 ns (at least 0), ft_in[449] to u_feedthrough.ft_out[449]$_DFF_P_/D; 508 of 17152 endpoints miss
   fail hold/func/TT: -0.015085 ns (at least 0), ft_in[212] to u_feedthrough.ft_out[212]$_DFF_P_/D; 370 of 17152 endpoints miss

The window of these paths is too narrow in the partition's own timing. At SS the input arrives
775 ps after the mean clock arrival and must reach its strip register within about 155 ps; at FF
it arrives 10 ps before the mean and must take at least 75 ps. The strip's clock branch runs
round the SRAM column and is wire-dominated, so its registers are clocked 13 ps before the mean
at SS and 54 ps after it at FF, and the wire from pin to register is short at FF. The
layout's hold repair stops at its setup margin (``RSZ-0064``), as it must. Flat timing meets hold
on these ends at +6 ps or more, so the miss lies in the budget window and the strip's clock, not
in the assembled design. The next pass must bring the strip's clock arrival nearer the mean at
both corners (its own branch from the root, buffered on M5 rather than driven round the column),
which widens the window by about 60 ps, before any budget is relaxed.

Partition overflow
------------------

The grade's partition starts global routing with 3 gcell edges over capacity (M4 and M6, at
(10.3, 17.1) to (12.5, 19.4) um, 102% of what detailed routing can fill, beside the south end of
the feedthrough strip), and detailed routing starts with 1 edge over by one track. Detailed
routing converges with no violation. The bus's tracks over the SRAM column were not planned
again in this pass, so the row stays open with these figures.

Results
-------

One ``make signoff SIGNOFF_FLAGS=--record THREADS=8 SIGNOFF_CORES=6 TOP_SIGNOFF_CORES=8`` of
commit f3407e5 built both levels and ran both sign-off runs, flat timing and the own checks. The
partition's run took 23 minutes and the top's 49 minutes, 45 of them in DRC. Its last lines::

   SIGNOFF FAIL arp_beam_1g (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL arp_top_1g (not signed off): 29 passed; failed: levels; not applicable: frozen, antenna, faults, record
   flat timing func ss: setup 28.9 ps, tns 0.0 ps, hold 26.5 ps, skew 68.3 ps, 0 of 6628 boundary slacks over 50 ps worse
   flat timing func ff: setup 233.4 ps, tns 0.0 ps, hold 0.7 ps, skew 43.2 ps, 0 of 6628 boundary slacks over 50 ps worse

.. list-table::
   :header-rows: 1

   * - figure
     - arp_beam_1g
     - arp_top_1g
     - 850 MHz (release 1.3, partition and top)
   * - setup at SS
     - +36.8 ps
     - +7.1 ps
     - +46.1, +85.5 ps
   * - hold at FF
     - -28.0 ps (``ft_in``)
     - +12.1 ps
     - +8.0, +6.2 ps
   * - flat setup, hold
     - +28.9, +0.7 ps (both levels)
     - 
     - +54.0, +5.0 ps
   * - IR drop VDD, VSS
     - 0.75%, 0.60%
     - 1.08%, 1.19%
     - 0.61%, 0.51%; 0.95%, 1.05%
   * - power (estimate)
     - 46.0 mW
     - 383.3 mW
     - 40.6, 337.4 mW
   * - synthesized cells
     - 37,370
     - 14,282
     - 36,715, 14,311
   * - mutants caught (all, control)
     - 28 of 30, 19 of 20
     - 30 of 30, 19 of 20
     - 
   * - coverage (lines, branches)
     - 100%, 100%
     - 
     - 

Hold at FF by level: the partition's worst ends are the feedthrough inputs above. The top's own
worst is +12.1 ps, ``u_ingress.broadcast[1][14]`` to ``u_ingress.broadcast[1][12]``, two
registers of the broadcast stage next to each other. Flat, the worst is +0.7 ps from
``s_axis_tdata[111]`` into ``u_ingress.skid[0][111]``: the skid register sits beside its pin with
the top's minimum input budget of 0 ps, and the top's own layout session, which times the partitions
by their views, ends with no hold slack below +12.3 ps. No hold margin was given up for setup.

The own checks passed: scan shift through the eight chains of 9,118 to 9,127 flops, the
four-state reset check on RTL and netlist, SLVT 0.0% of 403,113 cells (LVT 17.3%), and skew
68.3 ps at SS and 43.2 ps at FF over both levels. The partition's three mutant survivors
(the adder's leading-zero bit, SRAM 1's write enable stuck at 1, the sequencer's ``next_row``
reset term) and the top's one (``gate[]``'s reset value stuck at 0) are survivors of release
1.2's and 1.3's draws, with their reasons in the testbench notes. ``make proofs`` passed 22 of 22
as expected on this checkout's RTL, with release 1.2's from tag v1.2.

The top's ``levels`` check fails only because it reads the partition's verdict. The flat excerpt
of this run says "with uncommitted changes"; those were generated records and documents, and
the RTL, constraints and scripts were the commit's own. The layout pictures in doc/images come
from this build (``make image-overview``, ``IMAGE_WIDTH=900 make image-beam``).

RTL freeze
----------

No report of this pass calls for an RTL change: no unit stage, loop, SRAM or control path fails
at either level or flat, and the one open timing item lies in the feedthrough strip's clock and
its budget window. The RTL is frozen at this pass, with 37,370 cells in the partition's netlist
and the 850 MHz outline of 180.846 x 118.800 um kept by the grade's rule.

What was not run
----------------

``make handoff`` was not run on the grade. Releases 1.2 and 1.3 were built again from their tags
in worktrees of their own, and their DEFs came out with the recorded checksums (release 1.2's
partition ``6_place`` b9c77b621b2f, ``9_final`` ff7a3065c658, top ``9_final`` 91f54b47292f;
release 1.3's ``10_eco`` 90a82a933a81, ``11_final`` 34ca20d786f4); their sign-off runs were not
repeated. The partition's record figures were written by
``--record`` for the grade's configurations. Hold at TT is reported by the sign-off only.
