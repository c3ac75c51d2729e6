Partition layout margin
=======================

The whole sign-off run ``beam_final`` met setup at SS by only +3.2 ps, on ``ft_in`` into the
feedthrough strip's flops, and global routing of that layout ended with 879 gcell edges over
capacity, most of them at the ends of the east pair's channel. Both came from the feedthrough
bus and the buffers round it. The partition was laid out again from the same netlist at commit
feb78cd, in two build folders at four threads.

Causes
------

Every ``ft_in`` path is an input buffer, a chain of hold buffers and the strip flop. On the
layout of ``beam_final`` the worst of them carried nine hold buffers, about 300 ps at SS, while
their hold slack at FF was 40 ps over the margin. Three things padded them past need. Hold
repair adds whole buffers (12 to 16 ps each at FF, 29 to 41 ps at SS) and pads ends that meet
hold narrowly further. The repair after global routing saw the strip's clock about 20 ps later
than extraction does, because the global routes take the clock to the strip round the crowded
column. Hold buffers legalized away from their paths added wire. The chains therefore moved
with every change of the layout, which fits the 20 to 27 ps that the slack moved when only the
grid changed.

The timing-driven placer buffered each bit of the bus, a 175 um wire from the strip to the east
edge, for a wire resistance that its estimate prices near three times too high. About 1,270
repeaters could not stand over the SRAMs and were placed in the bands and at the ends of the
SRAM channels, so a large part of the bus ran under and over the column. The channels' own
nets to the datapath also left through their ends, because the first buffer behind a channel
register was legalized out of the fence to the nearest free row, which is at the channel's end.

Fix
---

* The first buffer behind a fenced cell now joins its fence (``flow/common/fence.tcl``).
* Each bit of the bus is one wire from an ``INVx11`` beside its flop in the strip to its port
  buffer at the column's east edge. The nets and inverters are kept from buffering and sizing,
  and the flops and inverters are placed on the rows of their pins.
* Hold is repaired on extracted wires after detailed routing, not on global routes. There the
  hold chains of the ``ft_in`` paths are first cut back to 18 ps of hold at FF, hold is repaired
  to 10 ps, and the changed nets are routed again. Hold repair after the clock tree keeps 40 ps
  of setup.

The targets cover the difference between the flow's extraction and sign-off's. On the same
layout sign-off read the ``ft_in`` ends 3 to 12 ps worse at FF (its clock to the strip and the
register it counts the budgets from) and the east pair's ``wd_in`` pins about 3 ps worse. The
build at commit fb54180, with a target of 12 ps and a margin of 6 ps, met sign-off setup at
+46.7 ps but hold at only +0.8 ps (``ft_in[245]``) and +4.5 ps (``u_sram2`` ``wd_in[18]``), in
the timing run ``beam_margin``, which was stopped once its slack check had passed.

From the route log of the rebuilt partition::

    worst slack max 35.5            (extracted, after the first detailed route)
    worst slack min 7.4
    feedthrough hold buffers removed: 234
    worst slack max 35.3            (after the repair and the second detailed route)
    worst slack min 10.6

Results
-------

"Before" is the build that made the layout of ``beam_final`` (commit 0d8ff61's files), from its
stage logs. "After" is the build at commit feb78cd (``build/arp_beam``). Timing is the flow's
own at each stage (placement estimate, then extraction at the final stage), SS for setup and FF
for hold, in ps. Overflow is the global router's count of gcell edges over their adjusted
capacity, with the tracks in brackets.

==========================================  ====================  ====================
figure                                      before                after
==========================================  ====================  ====================
placed WNS, TNS                             +24.5, 0              -5.9, -5.9
placed hold                                 -3.9                  -5.5
after clock tree WNS, hold                  +32.9, +8.2           +39.7, +9.4
first global route overflow                 879 (917)             304 (308)
overflow where detailed routing starts      948 (987)             363 (368)
tightest area                               116%, (79.8, 14.8)    109%, (101.5, 87.8)
final WNS, TNS                              -2.4, -6.9            +35.1, 0
final hold                                  +6.9                  +10.7
router violations                           0                     0
cells (without fill and taps)               47,546                46,302
LVT cells                                   4,550                 5,908
cell area                                   12,533 um2            12,526 um2
utilization                                 60.1%                 60.2%
==========================================  ====================  ====================

Sign-off timing of both layouts, both modes: ``beam_final`` is the whole run of record 06, and
``beam_margin2`` a run with ``--only timing`` on the new layout.

==========================================  =================  =================
figure                                      ``beam_final``     ``beam_margin2``
==========================================  =================  =================
setup, func SS                              +3.2 (``ft_in``)   +46.7
setup of the ``ft_in`` paths, SS            +3.2               +49.5
hold, FF                                    +6.9 (scan)        +6.8 (``ft_in``)
hold of the ``ft_in`` paths, FF             +22.7              +6.8
hold at the SRAM pins, FF                   +14.0              +7.1
checks passed                               28 of 29           8 of 8 run
==========================================  =================  =================

The run ``beam_margin2`` passed its eight checks (parasitics, electrical, slack, corners,
exceptions, constrained, clocks, sdc) and ends::

    figures: period_ns=1.176 setup_slack_ns=0.04672 hold_slack_ns=0.006817 timed_endpoints=35542
    SIGNOFF PARTIAL arp_beam (not signed off): 8 passed; not run: lock, design, bench, ...

The congestion summary of the route report (``congestion.txt``, global route after the repair
on global routes, which detailed routing starts from)::

    before  die congested_edges 800 horizontal_overflow 559 vertical_overflow 402
            east_pair congested_edges 362 horizontal_overflow 254 vertical_overflow 152
    after   die congested_edges 347 horizontal_overflow 245 vertical_overflow 118
            east_pair congested_edges 314 horizontal_overflow 231 vertical_overflow 101

Repeatability
-------------

The same netlist was laid out twice at ``THREADS=4``, in ``build/arp_beam`` and
``build/repeat/arp_beam``, from a copy of the synthesis outputs. The DEF of every stage from
``1_floorplan`` to ``9_final`` had the same SHA-256 in both. A third build at two threads, from
the same ``5_grid``, gave the same DEF at ``6_place``, ``7_cts`` and ``8_route``, so the layout
does not depend on the thread count either.

Open items
----------

Global routing does not reach zero overflow. What is left lies over the east SRAM
(``u_sram3``), along its two edges, and is horizontal. That SRAM is crossed by the 512 bits of
the bus and by about 530 nets of the east pair's read and write data, whose registers stand in
the channel and whose logic stands east of the column. Over the SRAM only M6 runs horizontally,
with about 880 tracks after the router's 25% reserve. The bands carry the rest and are full
too. Zero overflow would need a change outside the layout scripts, such as fewer bus tracks
over the column (the pins' track step), the outer M6 straps off the bus tracks beside the
column (34 bits sit under them on each side), or another orientation of the east pair. Each
of these changes the partition's pins, grid or floorplan rules, which were left as they are.

Placement timing is worse than before (-5.9 ps), and is closed by the clock tree step. Hold at
FF is now as thin as before (+6.8 ps against +6.9), though it lies on the ``ft_in`` paths and
the east pair's write data rather than on scan paths, and leaves 1 to 3 ps over the 4 to 6 ps
that flat timing takes. On the new layout only sign-off's timing checks were run, the electrical
check among them, and the flow's own DRC check (no violations). The equivalence proof and the
floorplan check passed on its placement. Drop, the sign-off DRC sample, the timing views, the
top and flat timing were not rerun.

Attempts at zero overflow
-------------------------

These attempts try to bring the first global route of the partition to no edge over capacity
within the locked outline. Each was laid out from the same netlist in ``build/arp_beam`` at
four threads, through placement and the clock tree, and judged by the route stage's first
global route alone on ``7_cts`` (``make groute-beam``, added for this). A global route of the
placement itself was not used, because there the clock is still one net of 7,784 pins, and the
layout of record gave 1,422 edges over capacity there against 304 after the clock tree. The
record's figures below come from the same folder before these attempts. No attempt was routed
in detail.

Cause
~~~~~

In the first global route of the layout of record, the edges over capacity lie on both edges of
``u_sram3`` (83.8 to 87 um and 98.6 to 100.3 um from the outer edge), where each horizontal
gcell edge holds 6 tracks after the derate, all on M6, and on vertical edges in the east
channel and at its mouths. That gives about 880 tracks over ``u_sram3``. Counted on the clock
tree stage, 1,324 nets have pins on both sides of ``u_sram3`` and some in the column's rows:
513 of the bus, 561 of the east channel's registers and 250 others. The middle of the SRAM is
full, and the nets that do not fit leave on M5 over the SRAM for the bands, so that the edges of
the SRAM and the channel's mouths overflow. The floorplan check counts only nets that cross the
whole east pair (655 against 826 usable tracks on the layout of record). It leaves out the
channel's nets, because they start between the two SRAMs of the pair and cross ``u_sram3``
alone.

Of the bus bits, 33 sit under outer M6 straps at both edges. They are not a cause of the
overflow over the column, as attempts 1 and 7 show.

Changes tried
~~~~~~~~~~~~~

1. The feedthrough pins keep clear of every outer strap, not only of the sparse ones.
2. ``u_sram3`` is placed MY, so that its pins face the datapath, and its registers are left out
   of the channel's fence (``sram_orientations`` in the settings).
3. With 2, each channel register is placed on the row of the SRAM pin it serves, beside its
   SRAM.
4. With 2, the multiplexer through which a channel register loads from the SRAMs joins the
   register in the fence. Before, the fence being exclusive, it stood in the band, and the read
   data of both SRAMs of a pair ran out through the channel's mouths and back.
5. Change 4 with ``u_sram3`` placed R0 again.
6. With 4, global placement also driven by routability.
7. With 4, no outer M6 straps east of the column in the rows of the bus.

Overflow is the router's count of gcell edges over their adjusted capacity, with the tracks in
brackets, and the sums of ``scripts/congestion_summary.py`` as edges, horizontal and vertical
overflow. The summary reads the report's entries, which the router's count exceeds by up to 10.
WNS is the flow's own at SS, in ps.

=======  =======  =============  ===================  ==================  ======  ============
attempt  commit   first route    die                  east pair           placed  clock tree
                                                                          WNS     WNS, hold
=======  =======  =============  ===================  ==================  ======  ============
record   5aeb8eb  304 (308)      294, 216, 89         267, 194, 83        -5.9    +39.7, +9.4
1        4c30820  1,345 (1,355)  1,314, 1,149, 203    1,227, 1,093, 166   +22.0   +24.9, +8.0
2        b1c8d23  37 (37)        36, 11, 26           15, 6, 10           +24.2   +49.9, +8.1
3        df4968b  35 (36)        33, 12, 24           15, 9, 6            +24.2   +38.7, +8.6
4        17d0af8  27 (27)        27, 18, 7            7, 6, 1             -5.6    +42.6, +7.9
5        1ba19ed  1,053 (1,063)  1,045, 984, 73       1,009, 963, 62      -5.4    +39.9, +8.6
6        e5a5dc3  27 (27)        27, 18, 7            7, 6, 1             -5.6    +42.6, +7.9
7        99e92cc  30 (30)        30, 21, 8            17, 16, 1           -0.7    +37.0, +8.2
=======  =======  =============  ===================  ==================  ======  ============

Attempt 1 spread the bus from 24.6 to 94.8 um over 18.1 to 100.4 um of the column's height. The
rows near the ends of the column, through which the channel's nets had reached the bands, were
then taken by the bus, and the global routes' WNS fell to -165.1 ps. Attempt 3 moved only 132
and 136 cells of the two channels to their pins' rows, because the read registers load through
multiplexers outside the fence, and it changed little. That led to attempt 4. Attempt 5 shows
that the fenced multiplexers help only once ``u_sram3``'s data nets no longer cross it, since
with the SRAM facing the channel all the pair's read data must then leave the channel over it.
Attempt 6 gave the same placement to the byte. Attempt 7 did not lower the overflow, and it took
two thirds of the M6 supply straps out of the datapath's rows. Each of 1, 3, 5, 6 and 7 was
taken back in the commit after it.

Result
~~~~~~

Changes 2 and 4 (commit 17d0af8) bring the first global route from 304 to 27 edges over
capacity, and to 13 where detailed routing starts (363 before), in a session of the route stage
stopped after the incremental global route. Zero was not reached. Every edge left is over by one
track: 10 in the datapath around (124, 39) um, where the tightest area is 105%, 6 over the east
edge of ``u_sram3``, 6 at the north mouths of both channels and 5 in the south band. From the
first global route of attempt 4::

    [INFO GRT-9010] 27 gcell edges exceed the adjusted capacity by 27 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (123.1, 38.8) (125.4, 41.0) um: 105% of what detailed routing can fill; 0.1% of the die is above 100%.
    worst slack max 34.5
    worst slack min 3.8

The cost of changes 2 and 4, against the layout of record at the clock tree stage:

===========================================  ==================  ==================
figure                                       record              attempt 4
===========================================  ==================  ==================
WNS on global routes, SS                     -10.3               +34.5
hold on global routes, FF                    -3.0                +3.8
clock tree wire                              19,004 um           24,761 um
clock latency, SS                            330.6 to 365.2 ps   346.8 to 382.3 ps
mean clock arrival, SS and FF                328.8, 176.8 ps     344.5, 188.6 ps
cell area                                    12,466 um2          12,520 um2
worst static IR drop at SS                   1.99%               2.22%
===========================================  ==================  ==================

The specification's partition layout places one SRAM of each pair R0 so that both face the
channel, and the floorplan check holds that rule, which attempt 4 fails (11 of 12 checks pass).
The partition's pins and outline are unchanged. The later mean clock arrival moves the
insertion delay that the top's budgets use. The IR figures come from the layout tool's own
analysis with its default sources, not sign-off's, so only their difference counts.

Not run for these attempts: detailed routing, extracted timing, the route stage's hold repair,
the flow's DRC, the equivalence proof, sign-off, the timing views and the top. None of the
changes is in the layout of record.

Changes 2 and 4 were later taken, with further placement changes, in the layout of run record
*East SRAM facing the datapath*, which has 7 and 3 edges over capacity.
