Whole sign-off of both levels
=============================

This record covers the whole sign-off runs made after the partition's margin and the top's scan
order had landed: one of the partition's old layout, one ``make signoff`` of commit c4553d6 from
a clean checkout, the top's static drop that it failed on, and the top run that followed the
grid change.

Partition on its old layout
---------------------------

Run ``beam_base`` judged the layout of commit 0d8ff61's files once more, with the partition's
row already in ``runs/signoff.csv``. Every check passed but ``record``::

    FAIL  record       11 of 12 items passed
          fail listed: 3 figures are not in runs/signoff.csv (--record writes them):
          excepted_endpoints, exceptions, timed_endpoints

The row had been written by a run with ``--only``, which records only the figures of the checks
that it ran. A whole run with ``--record`` writes them all, so ``make signoff`` now takes
``SIGNOFF_FLAGS=--record``.

make signoff from a clean checkout
----------------------------------

The first attempt stopped in the top's floorplan stage, which looked for the stand-in abstract
of the partition. The top level of ``make signoff`` had read the names of the partition's views
when it started, before they were written, and passed the stale names on to every later make.
Commit c4553d6 gives every later make the views' names, and the run was started again in a new
clone with ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=11``.

=======================  ==========================================================  ============
run                      result                                                      time
=======================  ==========================================================  ============
``arp_beam``             SIGNOFF PASS, 28 checks passed (record written)             25 minutes
``arp_top``              SIGNOFF FAIL, 29 checks passed, ``ir`` failed               70 minutes
``make flat-top``        passed, 0 boundary paths more than 50 ps worse              4 minutes
``make checks``          passed: four-state reset, scan shift, SLVT 0%, skew          9 minutes
=======================  ==========================================================  ============

The partition passed with +46.7 ps of setup at SS and +6.8 ps of hold at FF, 0.53% static drop
on VDD and 0.39% on VSS, and 39.6 mW at the workload. The top passed DRC on its sample of 448
windows (4,230 s), LVS, equivalence, the RTL comparison, ``levels`` and timing, with +106.3 ps
of setup and +0.9 ps of hold.

The same commit was built a second time in another build folder at four threads. Every stage's
DEF and the final netlists of both levels had the same SHA-256 in both builds:

==========  ===================  ==============  ==============
level       stage                clean clone     second build
==========  ===================  ==============  ==============
arp_beam    synthesis netlist    725f334c701b    725f334c701b
arp_beam    ``6_place``          80844d522c91    80844d522c91
arp_beam    ``8_route``          6cc69c9b5352    6cc69c9b5352
arp_beam    ``9_final``          4628fee0a7c3    4628fee0a7c3
arp_top     synthesis netlist    30ceb9ea549b    30ceb9ea549b
arp_top     ``6_place``          5f6988605eea    5f6988605eea
arp_top     ``8_route``          8a4bafc42134    8a4bafc42134
arp_top     ``9_final``          33883dad88d9    33883dad88d9
==========  ===================  ==============  ==============

The top's static drop
---------------------

::

    FAIL  ir           0 of 2 items passed
          fail drop/VDD: 3.0584 % (at most 1.75), 21.4 mV at u_beam4 (338.793, 65.807)
          fail drop/VSS: 2.8189 % (at most 1.75), 19.7 mV at u_beam3 (84.452, 452.147)

Run ``top_final`` had measured 0.71% on the same grid, but with every partition at 0 W: a
partition draws the power of its own whole run, and no passing run of the partition existed
then. With 39.6 mW in each partition the grid carries 330 mW instead of 12 mW. The top's own
cells saw at most 9.4 mV, so the drop lay in the path to the partitions. In the analysis of the
second grid below, each partition's current entered its M6 supply pins through a few M7 straps
and ran along the 0.288 um wide M6 pins from the M7 vias to the partition's load, at over 3 mA
a segment. Three grids were built from the same netlist and judged with
``--only ir``:

.. list-table::
   :header-rows: 1

   * - grid
     - VDD
     - VSS
     - router DRC
   * - as built in c4553d6, each net's M7 and M8/M9 straps every 10.8 um
     - 3.06%
     - 2.82%
     - 0
   * - M8/M9 every 5.4 um, each bump on every strap under its pad along the pad's length
     - 1.99%
     - 2.14%
     - 0
   * - the same with M8/M9 2.0 um wide at 0.7 um spacing
     - not run
     - not run
     - 344 on M8
   * - the mesh and pad feed above, and M7 every 5.4 um
     - 0.93%
     - 1.02%
     - 0

The last grid is in commit 91d445c. A bump of 16 um lands on every M9 strap of its net that it
covers, so the feed points now run along those straps, nine to a strap. The denser M7 halves
the length of M6 pin between a via and the partition's cells. The wider mesh straps broke the
router's M8 spacing and were not judged.

The top after the grid change
-----------------------------

The grid of commit 91d445c was built in the same clone at commit 77eb769, whose partition
files equal those of c4553d6, so only the top was laid out again. Its stages' DEFs again equalled
those of a second build. The top's whole run, ``signoff run signoff/arp_top.toml --record``, gave
SIGNOFF PASS with +93.9 ps of setup at SS and +8.2 ps of hold at FF, 0.93% static drop on VDD
and 1.02% on VSS, 329.7 mW at the workload and no DRC rule beyond the stock ones on its 448
windows (3,673 s). ``levels`` read the partition's passing run of c4553d6. ``make flat-top`` and
``make checks`` passed on this build as well (*Flat timing across both levels*).

The partition's run, commit c4553d6, times left out::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  grid         7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  macros       7 of 7 items passed
    PASS  crossings    2 of 2 items passed
    PASS  equiv        6 of 6 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  lvs          7 of 7 items passed
    PASS  coverage     3 of 3 items passed
    PASS  routing      6 of 6 items passed
    PASS  bench        15 of 15 items passed
    PASS  rtl          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  power        3 of 3 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       10 of 10 items passed
    PASS  constrained  19 of 19 items passed
    PASS  ir           2 of 2 items passed
    PASS  sdc          20 of 20 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       13 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS arp_beam: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The top's run, commit 77eb769::

    PASS  lock         2 of 2 items passed
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      1 of 1 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed
    PASS  placement    4 of 4 items passed
    PASS  structure    6 of 6 items passed
    PASS  design       14 of 14 items passed
    PASS  bench        15 of 15 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    4 of 4 items passed
    PASS  coverage     3 of 3 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    PASS  corners      11 of 11 items passed
    PASS  slack        36 of 36 items passed
    PASS  rtl          6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  grid         7 of 7 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       10 of 10 items passed
    PASS  constrained  19 of 19 items passed
    PASS  power        3 of 3 items passed
    PASS  macros       7 of 7 items passed
    PASS  sdc          20 of 20 items passed
    PASS  routing      6 of 6 items passed
    PASS  mutants      2 of 2 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        2 of 2 items passed
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS arp_top: 30 passed; not applicable: frozen, antenna, faults, record

What was not run
----------------

The partition's whole run of commit c4553d6 is the one that the top's ``levels`` check reads.
The partition's files did not change after it, so its layout, views and GDS are the same at the
later commits, and it was not run again. No ``--release`` run was made.
