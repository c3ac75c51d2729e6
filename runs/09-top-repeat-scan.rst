Top repeatability, scan order and broadcast registers
=====================================================

Five top builds are compared here, all against the same partition build (its routed database,
views and GDS) and at ``THREADS=4`` unless stated:

=========  ========  ====================================================================
build      commit    change
=========  ========  ====================================================================
base       b8745a9   as landed, partitions chained in instance order
scan       fc60853   chains through the partitions along the floorplan
anchor     60ce78d   broadcast, valid and reset registers held at the partition pins
middle     13c1dd7   incremental placement inside the bands adds no cells
final      01eea3a   broadcast registers 6 um either side of the clock trunk
=========  ========  ====================================================================

Repeatability
-------------

Record 04 saw the placed WNS move between -124 and -896 ps over builds of one state. The same
inputs did not reproduce that. Three builds of the base commit from synthesis (two side by side
at 4 threads, one at 6 threads) wrote byte-identical netlists, databases and DEFs at every stage
through ``9_final``, and the same ``final.v`` and ``final.spef``. The SHA-256 sums of the DEFs
begin with:

===========  ================  ================  ================
stage        base, build A     base, build B     base, 6 threads
===========  ================  ================  ================
5_scan       ce2debbcf3fd      ce2debbcf3fd      ce2debbcf3fd
6_place      d87d8c8906eb      d87d8c8906eb      d87d8c8906eb
7_cts        a62fdbe65426      a62fdbe65426      a62fdbe65426
8_route      3b425c2da1b9      3b425c2da1b9      3b425c2da1b9
9_final      9d46ca8b0dec      9d46ca8b0dec      9d46ca8b0dec
===========  ================  ================  ================

Placement from the same ``5_scan`` database at 1 and 7 threads, and with a seed and a deadline
set in the environment, gave the same ``6_place`` DEF. Synthesis at 1, 4 and 8 threads gave the
same netlist. The placer's seed is fixed, no step reads the time or the build folder's path, and
the scripts iterate over the database in its own order and sort with stable ties.

What can make two builds of one commit differ is an input that the stamps left out. Every layout
stage of the top reads the partition's slow and fast timing views, and placement also takes the
partition's insertion delay from the slow view, but the stage stamps held only the partition's
LEF. A stage built before the partition's views changed was therefore kept after the change,
and which stages ran again depended on what else had changed. Budgets v2 moved the partition's
scan and broadcast port timing by hundreds of picoseconds, so this is the likely source of the
spread. The builds of record 04 cannot be rerun, so this is not proven. The stamps now hold both
views. Two builds of the final commit from synthesis, side by side at 4 threads, again matched
at every stage, databases included:

===========  ================  ================
stage        final, build A    final, build B
===========  ================  ================
5_scan       a4593956177e      a4593956177e
6_place      54d60cc07298      54d60cc07298
7_cts        4025c9c783b0      4025c9c783b0
8_route      9caf67cf2e7f      9caf67cf2e7f
9_final      6410f9135d13      6410f9135d13
===========  ================  ================

The anchor and middle commits also built twice each with the same result.

Scan order
----------

The netlist runs each chain through the partitions in instance order, so the hop from
``u_beam3`` (north-west) to ``u_beam4`` (south-east) was about 440 um long, and ``u_beam7``
ended the chain at the north end, far from ``scan_out`` at the south end. The scan stage now
joins the partitions in the order ``u_beam0``, 1, 2, 3, 7, 6, 5, 4, so that every hop is 50 um
across the spine or one row along a column, and both ends of the partitions' part are in the
south row. The top's flops of a chain run north in the west half of their lane and back south
in its east half, so the port and ``u_beam0`` are both near a chain end. Placed WNS went from
-322.6 to +30.0 ps (TNS from -946.2 to 0). The placed top check traces every chain and fails on a
hop between partitions that are not neighbours. On the base build it failed every chain::

    chain 0: u_beam3 to u_beam4 is no hop between neighbours
    chain 0: u_beam7, at an end of the partitions' part, is not in the south row

``make check-scan-top`` traced all eight chains (9,102 flops, or 9,111 in chains 3 and 7) and
shifted each in simulation with no mismatch.

Broadcast registers
-------------------

Placement now finds the registers that drive the partitions' ``smp_data``, ``smp_user``,
``smp_last``, ``smp_valid`` and ``rst_n`` pins (564 registers on 1,112 pins) and holds each at the
centre of its pins through global placement. A broadcast register drives the same bit of both
partitions of a position, so its centre is the spine's middle. The placed check bounds every such
register to 40 um from its pins. On the base build the farthest was 121.8 um away, and on the
final build 33.6 um, both after placement and after routing.

Held in this way, with the bands in place, the incremental placement still made buffers. They
belong to no band and the bands are exclusive, so they were put over the partitions and
legalized into the strips (67 in the anchor build). One of them took the ``u_beam2`` to
``u_beam3`` scan hop through the west strip, which missed by 40.1 ps. The incremental placement
now changes no cells, and repair adds the buffers after the bands are gone.

In the middle build the clock reached every partition about 50 ps later at SS than in the base
build. The trunk buffers stood where they had, and the trunk was still on M7 at the same length,
but its wire capacitance had doubled (6.1 to 12.4 fF for one trunk segment). The broadcast
registers of each position stood on the spine's middle, so the 137 wires from one position's
registers to the next ran up beside the trunk. They now stand 6 um west or east of the middle,
alternately, and the segment is back at 6.3 fF.

The latest ``smp_data`` arrival after the instance's mean clock arrival, from the routed top with
the partition's slow view, fell from 532.4 ps (``u_beam0``) to 298.0 ps (``u_beam6``). Budgets v2
allow 550 ps. These figures come from an analysis session that is not part of make.

Results
-------

=============================================  ===========  ======  ===========  ===========  ===========
figure                                         base         scan    anchor       middle       final
=============================================  ===========  ======  ===========  ===========  ===========
placed WNS, ideal clocks                       -322.6       +30.0   -40.1        +43.5        +40.3
placed TNS                                     -946.2       0       -40.1        0            0
after clock tree, setup / hold                 +27.3/+11.3          +55.4/+8.1   +28.7/+10.1  +31.6/+11.1
routed, setup / hold                           +29.3/+9.5           +28.9/-9.7   +22.3/+7.7   +26.8/+8.4
final, setup SS / hold FF                      +44.7/+10.8          +63.5/+10.0  +31.5/+12.6  +43.0/+11.9
flat func setup, SS                            +40.3                             +40.3        +40.3
flat func hold, FF                             +3.1                              +7.6         +7.9
flat shift hold, FF                            +3.5                              +7.9         +7.9
boundary slacks over 50 ps worse (4 runs)      0/0/0/0                           0/0/0/0      0/0/0/0
flat skew over both levels, SS / FF            64.8/50.3                         66.8/46.5    62.6/48.6
mean clock arrival at partitions, SS           761.5                             812.2        762.3
latest ``smp_data`` after mean clock, SS       532.4                             308.8        298.0
farthest held register from its pin (um)       121.8                             29.2         33.6
sign-off timing, setup SS / hold FF                                              +44.2/+12.6  +46.0/+11.3
=============================================  ===========  ======  ===========  ===========  ===========

The scan build was placed only. The final setup of every build is an ``ft_in`` path into
``u_beam0``. The final figures are the worst over both corners of the final stage's session. The
flat figures are from ``make flat-top``, and the base row was rerun against the same partition
build as the others. ``make check-scan-top`` on the final build traced all eight chains and
shifted each in simulation with no mismatch.

Open items
----------

- The top's sign-off ``equiv`` holds only ``u_beam0``'s scan inputs in its functional comparison.
  The layout now also connects the scan inputs of ``u_beam1`` to ``u_beam7`` differently from
  the netlist, so that check is expected to fail on 56 partition inputs until the sign-off
  configuration holds every partition's scan inputs. It was not run here.
- Sign-off was run for timing only (``--only timing``, run ``top_repeat_scan`` on the middle and
  final builds), where its eight checks passed. The other sign-off checks, DRC and LVS among them, were
  not run on this layout.
