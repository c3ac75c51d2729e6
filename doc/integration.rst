Primrose-ARP integration notes
==============================

Primrose-ARP is delivered as one hardened top, ``arp_top``, that contains eight placed copies of
one hardened partition, ``arp_beam``. Chip integration places ``arp_top`` as a block of
423.792 x 517.590 um, drives its two streams and its feedthrough, feeds its power mesh from
above and provides its clock, reset and scan. The ports and their rules are specified in
*Primrose-ARP interface*, and the floorplan, clocking and budgets are derived in *Primrose-ARP
specification*.

The block delivered is release 2.0, the 1 GHz grade, tagged v2.0. Its figures below come from
the ``make signoff SIGNOFF_FLAGS=--release`` of a clean checkout of commit a2db348 and from
``make handoff`` on that build, unless a paragraph names another run. Release 1.3, at 850 MHz,
stays available from tag v1.3, and the integration notes of that tag give its figures.


Views
-----

``make handoff`` writes the views of both levels from their final databases into
``build/handoff``, in one folder a level. ``build/handoff/MANIFEST`` gives each file's level,
corner or mode, size and SHA-256 digest, and the commit that built it with the state of the
tree. The target then checks every view once against the layout and fails on any fault, with its
report in ``build/handoff/work/check.txt``. No layout stage is started. The GDS files and the
partition's LEF and Liberty are taken as the layout's own targets wrote them, and the target
stops if one of them is older than the database it was made from. They come from ``make
signoff``, which builds them with ``make final-beam gds-beam views-beam`` and ``make final-top
gds-top``.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - view
     - ``build/handoff/arp_beam``
     - ``build/handoff/arp_top``
   * - GDS
     - ``arp_beam.gds``, the partition alone
     - ``arp_top.gds``, the top with the eight partitions merged
   * - LEF
     - ``arp_beam.lef``, the abstract that the top places, with its supply pins on M6
     - ``arp_top.lef``, the outline, every signal pin on its layer, ``VDD`` and ``VSS`` on the
       M8 and M9 straps, and obstructions
   * - Liberty
     - ``arp_beam_ss.lib``, ``arp_beam_tt.lib``, ``arp_beam_ff.lib``, from the routed partition
     - ``arp_top_ss.lib``, ``arp_top_tt.lib``, ``arp_top_ff.lib``, from the flat design
   * - netlist
     - ``arp_beam.v``, routed, with scan
     - ``arp_top.v``, routed, with scan, the partitions as ``u_beam0`` to ``u_beam7``
   * - SPEF
     - ``arp_beam_ss.spef``, ``arp_beam_tt.spef``, ``arp_beam_ff.spef``
     - ``arp_top_ss.spef``, ``arp_top_tt.spef``, ``arp_top_ff.spef``
   * - SDC
     - ``arp_beam_func_budgets_v2.sdc`` and ``arp_beam_shift_budgets_v2.sdc``, with the
       version 1 budgets kept in ``arp_beam_func_budgets_v1.sdc`` and
       ``arp_beam_shift_budgets_v1.sdc``
     - ``arp_top_func.sdc``, ``arp_top_shift.sdc``

Beside the views, ``build/handoff/records`` holds the partition's budget files of the grade,
their record (*Port budgets of arp_beam*) and the excerpt of the release run's flat timing.
The records check fails unless every one of them was built from one commit with a clean tree and
the excerpt is of that commit with every rule met.

The top's timing models are written one corner a session from the flat design, which links
both routed netlists and reads the top's SPEF and each partition instance's SPEF. Their arcs at
the ports therefore include the paths inside the partitions. They are written under
``func.sdc`` without its driving cell and with ``scan_en`` free, so the scan ports are timed
too. Their setup and hold arcs include the 5% derate of the constraints, but their delay arcs
(clock to output) are nominal and take the derate of the timer that reads them.
``rst_n`` gets a plain setup arc and no hold arc, because a Liberty arc can't carry the maximum
delay of the constraints, which therefore govern it. The area in the models is the cell area of
both levels (102,795 um2), not the die's.

The SDC files hold the sign-off constraints of each mode with the port budgets resolved on the
routed clock tree, each as a ``-reference_pin`` on one register's clock pin, so they need none
of the sign-off's procedures and one file serves every corner. The hand-off check fails a file
with a port delay that names no reference pin. The sign-off's own sessions, which hold one
corner each, time the partition's budgets from that corner's mean clock arrival as a number
instead, so that they take no clock reconvergence credit that the top does not have. The kit's
extraction rules have one model, so the three SPEF files of a level carry the same extraction.
The kit's SRAM has no layout, and the ``fakeram_256x128`` cell is empty in both GDS files. The
obstructions of ``arp_top.lef``, like the layout, reach 23 nm past the south and north edges of
the outline, where the supply rails lie on the die's edge.

The hand-off of the release build wrote 24 views and 4 records, each listed in the manifest with
commit a2db348 and a clean tree. Every view passed its check (16 checks of ``arp_beam``, 14 of
``arp_top``), and so did the records. The slow model of ``arp_top`` was within 6.9 ps of flat
timing at every port but ``rst_n`` (5,300 values of input setup and hold and of clock to output,
the largest difference on the hold of ``s_axis_tvalid``, against a tolerance of 10 ps).

The corners are those of the ASAP7 libraries.

======  =======  ===========
corner  supply   temperature
======  =======  ===========
SS      0.63 V   100 C
TT      0.70 V   25 C
FF      0.77 V   0 C
======  =======  ===========


Pins
----

The pins below are read from the DEF of the routed top of the release build. ``clk`` is placed
at the middle of the spine's south end and each ``ft_in`` bit level with its pin on ``u_beam0``,
the south-west partition. The pin placer puts the other pins in the spine's width at either end,
at least two tracks apart and off the tracks of the spine's straps. The east edge has no pins.
Positions are those of the pin centres, in um from the die's lower left corner.

=====  ============  ====  ===  ===  ===  =============
side   ports         pins  M5   M6   M7   position
=====  ============  ====  ===  ===  ===  =============
north  ``s_axis_*``  142   82        60   x 198.3-225.6
north  ``m_axis_*``  142   79        63   x 206.7-227.0
south  ``ft_out``    512   294       218  x 189.2-228.3
south  ``clk``       1               1    x 211.9
south  ``rst_n``     1               1    x 234.2
south  ``scan_en``   1     1              x 230.6
south  ``scan_in``   8     4         4    x 187.9-228.4
south  ``scan_out``  8     4         4    x 235.5-235.9
west   ``ft_in``     512        512       y 30.7-100.9
=====  ============  ====  ===  ===  ===  =============

The chip should therefore bring the beamformer's bus to the west edge beside ``u_beam0`` and
take it from the south end, where it leaves two register stages later. The streams meet the
chip at the north end, and the clock, reset and scan at the south end.

``VDD`` and ``VSS`` are fed from above on the M9 straps, as section Power describes. The DEF
also carries supply pins on M1, M2, M6 and M8 at the die's edges, where the grid's rails and
straps end.


Clock
-----

``clk`` runs at 1 GHz (1,000 ps) in functional mode and at 100 MHz in scan shift. One tree
reaches every register of both levels. The top's trunk rises from ``clk`` up the middle of the
spine, and an H-tree gives each partition its own tap. Each partition then builds its own tree
from its ``clk`` pin.

The flat run of the release build measured the insertion delay from ``clk`` to every register
on the routed layouts of both levels, in functional mode. Each register's figure lies midway
between its early and late arrival, as the port budgets count it.

======  ==============  =========  ========  ========
corner  registers       mean (ps)  min (ps)  max (ps)
======  ==============  =========  ========  ========
SS      top, 6,516      779.7      759.3     798.5
SS      all, 69,428     766.9      754.5     798.5
TT      top, 6,516      553.4      540.0     567.3
TT      all, 69,428     544.7      537.8     567.3
FF      top, 6,516      421.8      411.9     433.1
FF      all, 69,428     416.2      410.4     433.1
======  ==============  =========  ========  ========

The gated feedthrough flops of ``u_beam1`` to ``u_beam7`` have no clock in functional mode and
are not counted. With the 5% derates the earliest arrival at any register is 706.8 ps at SS and
384.9 ps at FF, and the latest is 848.1 ps at SS and 459.8 ps at FF. The project's skew check
measured 45.8 ps at SS and 23.8 ps at FF (late arrivals) over both levels, against a limit of
100 ps.

Inside each partition the mean insertion from its ``clk`` pin is 306.5 ps at SS and 164.7 ps at
FF in the layout's final session. The feedthrough strip has its own branch from the partition's
root buffer through the pair channels, and its registers are clocked within 5 ps of the
partition's mean at SS, TT and FF (run record *Feedthrough strip clock branch*). The strip's
clock gate is enabled by ``ft_enable``.


Constraints and budgets
-----------------------

The constraints are arranged by level and by mode, functional (``scan_en`` at 0) and scan shift
(``scan_en`` at 1). Both modes use an uncertainty of 35 ps for setup and 8 ps for hold, and 5%
OCV. The outside driver is taken as ``BUFx2_ASAP7_75t_R`` and the outside load as 5 fF on every
port of the top.

The top's port budgets count from the mean clock arrival at the top's registers, so the chip
adds the insertion delay of section Clock at the corner in question (779.7 ps at SS, 421.8 ps at
FF). An input that the block samples at edge n + 1 of ``clk`` must reach its pin no later than
the insertion delay plus its maximum input delay after edge n, and must stay there until the
insertion delay plus its minimum input delay after edge n + 1. An output launched at edge n is
valid at its pin from the insertion delay plus one period less its maximum output delay after
edge n, and holds until the insertion delay plus its minimum output delay after edge n + 1. At
SS, for example, ``s_axis_tdata`` launched at edge n must be at its pin 1,234.7 ps after it
(779.7 ps of insertion and 455 ps).

========================================  =======================  =======================
ports                                     functional, max / min    scan shift, max / min
========================================  =======================  =======================
``s_axis_*`` in, ``s_axis_tready`` out    455 / 0 ps               455 / 0 ps
``m_axis_tready`` in, ``m_axis_*`` out    400 / 0 ps               400 / 0 ps
``ft_in``                                 555 / 0 ps               555 / 0 ps
``ft_out``                                505 / 0 ps               505 / 0 ps
``scan_in``, ``scan_out``                 200 / 0 ps               5,000 / 0 ps
========================================  =======================  =======================

In functional mode the scan ports carry no function and keep the share of a register beside the
pin. In scan shift they get half the 10 ns cycle. ``scan_en`` has no budget, because the
constraints hold it at 0 in functional mode and at 1 in scan shift. ``rst_n`` is asynchronous.
Its path from the pin to the first synchronizer stage is bounded to one functional cycle without
the clock latency, and its hold is not checked because the synchronizer takes an arrival at any
time.

The flat run times the top with every partition inside it, and there its budgets count from the
mean over the registers of both levels, which is 12.8 ps earlier at SS and 5.6 ps earlier at FF.
The sign-off of the top uses the partition's timing views and counts from the top's own
registers.

The partition has one constraint set for all eight instances, both orientations, all four
positions and the feedthrough live or tied off. Its budgets count from the mean clock arrival at
the partition's registers. The constraint set keeps versions 1 and 2 of the grade's budgets and
the record of their derivation, *Port budgets of arp_beam*. The layout, the timing views and
the sign-off read version 2.

================================  ==================  ==================
partition ports, version 2        input max / min     output max / min
================================  ==================  ==================
``smp_data``                      340 / 20 ps
``smp_user``                      330 / 20 ps
``smp_last``                      305 / 20 ps
``smp_valid``                     200 / 20 ps
``smp_credit``                                        200 / -20 ps
``mom_credit``                    240 / 20 ps
``mom_data``, ``mom_user``                            200 / -75 ps
``mom_last``                                          200 / -35 ps
``mom_valid``                                         200 / -25 ps
``rst_n``                         215 / 20 ps
``ft_enable``, ``scan_en``        200 / 20 ps
``ft_in``                         775 / -10 ps
``ft_out``                                            200 / -70 ps
``scan_in``, functional           520 / 20 ps
``scan_out``, functional                              435 / -10 ps
``scan_in``, scan shift           4,000 / 20 ps
``scan_out``, scan shift                              5,205 / -10 ps
================================  ==================  ==================

Every partition input, the clock included, is driven by ``BUFx2_ASAP7_75t_R`` and every output
drives 3 fF. In the flat run no boundary slack of any instance is more than 50 ps worse than in
the partition's own timing, in either mode at either corner (0 of 6,736 compared pins).

What the chip must hold at the top:

- the minimum input delays of 0 ps, against which flat timing met hold with +11.0 ps at FF at
  the least,
- the clock's insertion above at each corner, because every budget counts from it,
- ``scan_en`` at 0 in functional mode.


Power
-----

The block's power mesh is on M8 and M9 over the whole die, with straps 1.6 um wide, one of each
net every 5.4 um. M7 straps 0.544 um wide, one of each net every 5.4 um, join the mesh to the
partitions' M6 supply pins. The mesh is meant to be fed from a bump array on a 32.4 um grid,
VDD and VSS in a checkerboard, each bump landing with a 16 um pad on every M9 strap of its net
that the pad covers. The array has 13 columns and 16 rows, 104 bumps of each net. The first
bump stands at (17.496, 15.795) um from the die's lower left corner and is a VDD bump. The
sign-off's IR check of the top feeds each covered strap at nine points along the pad, 2,808
points on VDD and 3,744 on VSS. The chip's bumps, or its own grid above M9, must land on them.

Static IR drop is limited to 2.5% of the supply on each rail, from the chip's supply to the
farthest cell of the block. The drops of the levels add, and the block's own allocations are
1.5% for the top and 1.0% for the partition. The release build's drops leave the chip the share
below.

=============================================  ==========  ==========
static IR drop                                 VDD         VSS
=============================================  ==========  ==========
limit, chip and block together                 2.5%        2.5%
top, feed points to the partitions' pins       1.02%       1.11%
partition, from its M6 pins                    0.41%       0.35%
left to the chip, up to the feed points        1.07%       1.04%
=============================================  ==========  ==========

Both drops come from the sign-off runs of the two levels, the top's with every partition
drawing the 43.2 mW of its own run, and the whole block draws 360.5 mW at the workload. Both are
estimates, because each SRAM is taken at 2 mW, so the chip's share is an estimate too. The
block's allocations fill the whole limit, so the chip's share holds only for the layouts
measured.


Reset
-----

``rst_n`` is asynchronous and active low, and is synchronized in the top. There is one clock
and one reset, so a reset of ``arp_top`` resets the whole block. The shortest ``rst_n`` pulse
that is honoured is 16 cycles of ``clk``. Configuration is lost at every reset, and the source
must send a complete configuration packet to every beam after every reset, before that beam's
first sample. A reset loses every beat in flight, and the source must resend any beat offered
while ``rst_n`` is low. The cycle counts at the ports, and the 256 cycles in which every partition
clears its state after a reset, are given in *Primrose-ARP interface*, section Reset.


The typical SRAM model
----------------------

The kit's SRAM, ``fakeram_256x128``, has a typical view only, and every corner uses it. These
figures rest on it and are estimates:

- timing through the SRAMs at SS and FF, in the partition's timing views, its sign-off and the
  flat run,
- power, in which each SRAM is taken at 2 mW,
- the static IR drops of both levels, and so the chip's share of the IR limit.

The partition's constraints give the SRAMs' own delays a 10% derate against 5% for other cells.
The top's constraints, which the flat run reads, give them the same 5% as other cells. The skew
figures include the SRAMs' clock pins.


Scan
----

``arp_top`` has eight scan chains, each from ``scan_in[k]`` to ``scan_out[k]``, shifted at
100 MHz with ``scan_en`` at 1. The SRAMs are held disabled while ``scan_en`` is 1, so their
contents survive a shift. Every flip-flop takes scan data during a shift, so the block must be
reset before functional traffic resumes. Chain k passes the top's own flip-flops of that chain
and then chain k of each partition in floorplan order, so that every hop joins neighbours. Both
ends of every chain are at the south end of the spine, beside the scan ports. The scan
flip-flops shift their inverted output, so a chain with an odd number of flip-flops returns its
input inverted.

=====  ==========================  ==================================
order  segment of chain k          place
=====  ==========================  ==================================
1      top                         spine lane, north and back south
2      ``u_beam0``                 west side, south row
3      ``u_beam1``                 west side, second row
4      ``u_beam2``                 west side, third row
5      ``u_beam3``                 west side, north row
6      ``u_beam7``                 east side, north row
7      ``u_beam6``                 east side, third row
8      ``u_beam5``                 east side, second row
9      ``u_beam4``                 east side, south row
=====  ==========================  ==================================

Each level's scan flip-flops are cut into its eight chains in equal parts.

=============  ===========  ==============  ===========  ========
chains         top segment  each partition  whole chain  inverted
=============  ===========  ==============  ===========  ========
0, 2, 4 and 6  814          1,038           9,118        no
1 and 5        814          1,039           9,126        no
3 and 7        815          1,039           9,127        yes
=============  ===========  ==============  ===========  ========

A load takes 9,127 cycles, or 91.3 us. The lengths are those of the routed netlists of both
levels of the release build, whose every chain ``make check-scan-top`` traced and shifted in
simulation.


Rules for the source and sink
-----------------------------

The source and the sink of the streams must keep these rules, which *Primrose-ARP interface*
specifies in full:

- each beam's pulse is one packet of its ``tdest``, one sample beat per gate (section Samples and
  configuration),
- after every reset, a complete configuration packet goes to each beam before its first sample
  (section Reset),
- beams are interleaved gate by gate, because a beam sent as one contiguous pulse is served at one
  beat per frame (section Interleaving on s_axis),
- delta is set against the noise power and lambda as *Primrose-ARP specification*, section
  Clutter-to-noise range and diagonal loading, describes,
- the sink sorts moment beats by ``tid``, because the order across beams is free while the order
  within a beam is kept (section Where requests meet),
- the sink expects moment beats only for gates inside each beam's gate window, with ``tlast``
  also on the beat of gate L when L is below 255, so a beam whose window holds no gate of a pulse
  sends nothing for it (section Gate window).


Changes from release 1.3
------------------------

Release 2.0 is release 1.3's function laid out again from RTL at 1.000 ns. The outline, the pin
sides, the supply grid and its feed points, the chains' order and the port rules are kept. The
chip sees these changes:

- the period, 1,000 ps against 1,176 ps, and the top's budgets, each smaller in proportion,
- a clock insertion 38.8 ps lower at SS at the top's registers (779.7 ps against 818.5 ps),
- the positions and layers of the pins at the spine's ends, which the pin placer chose again
  (section Pins),
- the scan chains' lengths, since every level was stitched afresh (section Scan),
- the views and their figures.


Open items
----------

Both levels of release 2.0 passed the whole sign-off command with the release bars on, and the
same run's flat timing and project checks passed. These margins and estimates remain:

- The partition's least hold slack is +0.6 ps at FF, on ``ft_in`` into the feedthrough strip.
- Flat timing counts the top's inputs from the mean over all 69,428 registers, and the top's
  own sign-off from its 6,516, whose mean is 5.6 ps later at FF. Flat hold on the top's inputs
  therefore reads up to 5.6 ps worse than the top's sign-off, which does not bound it there.
  The flat run's least hold slack is +11.0 ps at FF, so the chip's drivers must keep the
  minimum input delay of 0 ps.
- Power and static IR drop rest on the SRAM's typical view and on 2 mW for each SRAM, and are
  estimates.

Global routing ends with no gcell edge over capacity at both levels, and no boundary path is
more than 50 ps worse than at partition level.
