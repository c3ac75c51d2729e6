East SRAM facing the datapath
=============================

The partition's layout of record ended its first global route with 304 gcell edges over
capacity and started detailed routing with 363, almost all along both long edges of the east
SRAM ``u_sram3``. The attempts in *Partition layout margin* had found that turning ``u_sram3``
to face the datapath removes most of it, but that this breaks the plan's rule that both SRAMs
of a pair face their channel. This record takes that change, after a count of the nets that
the rule puts over ``u_sram3``, and the placement changes that brought the rest down. Every
trial was laid out from the synthesized netlist of commit 5f1582a at four threads and judged by
the route stage's first global route on the clock tree stage (``make groute-beam``).

Cause
-----

Over an SRAM only M6 runs horizontally, so everything that the datapath exchanges with the
column in the column's rows crosses ``u_sram3`` on M6: the bus, and with ``u_sram3`` facing the
channel, the 128-bit read and write words of both east SRAMs. The floorplan check counted only
the nets that cross the whole east pair and so left those words out. Counted over ``u_sram3``
alone, in the column's rows, the layout of record has 1,000 crossing nets against 826 usable
M6 tracks (1,312 tracks, 210 under straps, 25% kept back by the router). The plan's figure of
about 540 crossing nets had left them out as well.

With ``u_sram3`` turned (attempt 4 of the earlier record, 27 edges), the edges left were read
net by net from the congestion report:

- The east channel's write registers load through enable multiplexers that read the register
  back. Only the read side's multiplexers were fenced, so the write side's stood in the
  datapath, and each bit's loop crossed ``u_sram3`` twice.
- The register file's read multiplexers, eight-input AO332 and OA332 gates, formed a hot spot
  of up to 105% in the datapath around (124, 45) um.
- Logic of the register file and the engine spilled into the south band and reached the
  datapath over the south-east corner of ``u_sram3``.

Changes tried
-------------

Figures are the first global route's edges over capacity and the flow's WNS and hold on global
routes, in ps. Each row adds to the one it names.

========  ===================================================  =====  =====  ======
trial     change                                               edges  WNS    hold
========  ===================================================  =====  =====  ======
4         ``u_sram3`` MY, read multiplexers fenced (earlier)   27     +34.5  +3.8
A         4, one site of padding on every AO33x and OA33x       51     +27.7  +5.5
B         4, bands beside the column capped at 25% density     34     +17.1  +1.8
C         4, write registers' enable multiplexers fenced       24     +19.0  +3.2
E         C, padding on AO332 and OA332 only                   10     +35.8  +2.8
F         C, padding on every AO33x and OA33x                  6      +1.0   +4.4
G         E, routability-driven placement                      10     +35.8  +2.8
H         E, two sites of padding                              14     +12.0  -1.0
I         E, placement density 0.55 in place of 0.62           7      +29.5  +1.2
J         I with B                                             21     +37.9  -1.0
K         I, only the bands beside the east pair capped        2      +29.2  +0.6
========  ===================================================  =====  =====  ======

Trials A and B moved the congestion onto ``u_sram3`` rather than removing it, because in both
the write loops of trial C still crossed it. Trial C brought the nets over ``u_sram3`` in the
column's rows from 565 to 480 (counted on the clock tree stage, each net apart from its
repeaters) and left the register file's hot spot. G placed to the byte as
E did, so the routability option changes nothing here. Trial I was drawn again with two other
placement seeds, which gave 4 and 14 edges, and K gave 2, 20 and 2. K is therefore no better
than I in general, and it was not taken.

Result
------

Trial I is taken (commit 4a50575). The floorplan check now holds ``u_sram3`` turned MY and
counts the nets over it in the column's rows, the channel's among them: 565 against 826 usable
tracks, where the layout of record fails with 1,000. From the route stage of the full layout::

    [INFO GRT-9010] 7 gcell edges exceed the adjusted capacity by 7 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (109.4, 60.4) (111.7, 62.7) um: 102% of what detailed routing can fill; 0.0% of the die is above 100%.
    [INFO GRT-9010] 3 gcell edges exceed the adjusted capacity by 3 tracks; all have free tracks.
    [INFO DRT-0199]   Number of violations = 0.

Zero was not reached. Each edge left is over by one track. At the first global route five lie
along the east edge of ``u_sram3`` (x 99.2 to 99.8 um, y 21 to 29 um), one in the south band
under ``u_sram2`` and one at the south end of the feedthrough strip, where the strip's 2,466
hold buffers crowd the rows by the bus. The three where detailed routing starts all lie along
the east edge of ``u_sram3``.

=========================================  ==================  ==================
figure                                     record (5aeb8eb)    this layout
=========================================  ==================  ==================
edges over capacity, first global route    304                 7
edges over capacity, detailed route start  363                 3
WNS on global routes, SS                   -10.3               +29.5
hold on global routes, FF                  -3.0                +1.2
clock tree wire                            19,004 um           26,732 um
clock latency, SS                          330.6 to 365.2 ps   334.8 to 370.4 ps
mean clock arrival, SS and FF              328.8, 176.8 ps     332.9, 179.4 ps
cell area at the clock tree stage          12,466 um2          12,504 um2
=========================================  ==================  ==================

The partition's pins and outline are unchanged. The clock tree is longer, since the east
SRAM's registers now stand beside the datapath, apart from the channel.

Sign-off
--------

One ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=8`` of commit 00d478a was run from a
clean checkout, with ``--record`` because the layout had changed. Its tree differed from the
commit only in ``runs/signoff.csv``, which the run writes, so the flat excerpt calls it
uncommitted. A second build of the same files in another folder gave the same DEF at every
stage of both levels (SHA-256, first 12 digits):

=========  ============  ============
stage      arp_beam      arp_top
=========  ============  ============
6_place    b9c77b621b2f  29a17be3231e
7_cts      33f75a834fc3  cf7ec232a08c
8_route    7b2531fa3079  ad93c374ac83
9_final    ff7a3065c658  91f54b47292f
=========  ============  ============

=====================================  =========================  =========================
figure                                 arp_beam                   arp_top
=====================================  =========================  =========================
verdict                                SIGNOFF PASS, 28 checks    SIGNOFF PASS, 30 checks
setup slack, SS                        +46.6 ps                   +85.5 ps
hold slack, FF                         +8.0 ps                    +6.2 ps
static IR drop, VDD and VSS            0.61%, 0.51%               0.95%, 1.05%
power at the workload                  40.6 mW                    337.2 mW
cell area                              6,894 um2                  4,211 um2
mutants caught, all and control        93%, 95%                   100%, 90%
=====================================  =========================  =========================

The partition also passed ``signoff run --release`` on the same build (29 checks, ``record``
among them). In the same ``make signoff`` the project's checks passed: scan shift through all
eight chains at both levels, the four-state reset check on the RTL and the netlist, SLVT 0% of
403,173 cells, and skew across both levels of 67.0 ps at SS and 39.6 ps at FF. ``make handoff``
was run on the build afterwards. CI (``.ci/run``) passed on the commit in a clean clone with an
empty home folder in 24 minutes, beside the sign-off runs.

Flat timing met setup and hold in both modes (functional: +54.0 ps at SS, +5.2 ps at FF; shift:
+1,135.5 ps and +5.0 ps). The comparison with the partition alone failed on one pin at SS, in
both modes::

    flat timing func ss: setup 54.0 ps, tns 0.0 ps, hold 32.3 ps, skew 65.2 ps, 1 of 6682 boundary slacks over 50 ps worse
      worse u_beam4/mom_last hold: 127.4 ps flat, 177.9 ps alone

The partition alone times the hold of ``mom_last`` against the clock of a reference register
that the output budget names, and takes the clock reconvergence credit of the branch that the
two registers share. In this layout the reference register, ``u_egress.entry[1][67]``, hangs
on the same branch as ``mom_last``'s register down to the fourth level of the tree, a credit of
36.1 ps. In the previous layout it shared only the first two levels, 11.8 ps, and the same pin
was 159.6 ps alone. Flat timing, where the capture register stands in the top behind its own
tap, has no such credit, so 36.1 ps of the 50.4 ps comes from where the reference register
happens to hang. At FF, where hold binds, no pin is more than 16.2 ps worse. The miss is listed
in ``signoff/pending``. Not done: a fix, which would either make the partition-level figure
count no reconvergence credit against the reference register or hang the reference register
apart from the port registers, and a new flat run.
