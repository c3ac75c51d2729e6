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

==========================================  =================  =================
figure                                      before             after
==========================================  =================  =================
placed WNS, TNS                             +24.5, 0           -5.9, -5.9
placed hold                                 -3.9               -5.5
after clock tree WNS, hold                  +32.9, +8.2        +39.7, +9.4
first global route overflow                 879 (917)          304 (308)
overflow where detailed routing starts      948 (987)          363 (368)
tightest area                               116%, (79.8, 14.8) 109%, (101.5, 87.8)
final WNS, TNS                              -2.4, -6.9         +35.1, 0
final hold                                  +6.9               +10.7
router violations                           0                  0
cells (without fill and taps)               47,546             46,302
LVT cells                                   4,550              5,908
cell area                                   12,533 um2         12,526 um2
utilization                                 60.1%              60.2%
==========================================  =================  =================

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
