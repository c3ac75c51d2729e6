Primrose-ARP integration notes
==============================

Primrose-ARP is delivered as one hardened top, ``arp_top``, that contains eight placed copies of
one hardened partition, ``arp_beam``. Chip integration places ``arp_top`` as a block, drives its
two streams and its feedthrough, feeds its power mesh and provides its clock, reset and scan.
These notes collect what integration needs. The ports and their rules are specified in
*Primrose-ARP interface*, and the floorplan, clocking and budgets in *Primrose-ARP
specification*.


Views
-----

The Makefile builds every view from a clean checkout. The partition is built first, because
the top reads its views.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - view
     - content
   * - GDS
     - ``arp_beam`` alone, and ``arp_top`` with the eight partitions merged
   * - LEF
     - abstract of ``arp_beam`` as the top places it
   * - Liberty
     - timing models of ``arp_beam`` at the slow, typical and fast corners, made from its
       routed design
   * - netlist
     - the routed netlists of both levels, with stitched scan chains
   * - SPEF
     - extracted parasitics of both levels, as the flat timing run reads them
   * - SDC
     - the constraint sets in constraints/, by level and mode

The SRAM model of the kit has a typical view only. Timing through the SRAMs at the slow and fast
corners is therefore an estimate, and the constraints give the SRAMs' own delays a 10% derate.

Constraints and budgets
-----------------------

The constraints are arranged by level and by mode, functional (850 MHz, ``scan_en`` at 0) and
scan shift (100 MHz, ``scan_en`` at 1). Both modes use an uncertainty of 35 ps for setup and
8 ps for hold, and 5% OCV.

The top's port budgets count from the mean clock arrival at the top's registers, so the clock
insertion delay of the block cancels. Chip integration must therefore measure its own share of
each interface from the same reference.

======================================  ===========  ============
ports                                   input delay  output delay
======================================  ===========  ============
``s_axis_*`` in, ``s_axis_tready`` out  530 ps       530 ps
``m_axis_tready`` in, ``m_axis_*`` out  470 ps       470 ps
``ft_in``                               650 ps
``ft_out``                                           590 ps
``scan_in``, ``scan_out``, functional    200 ps       200 ps
``scan_in``, ``scan_out``, scan shift    5,000 ps     5,000 ps
======================================  ===========  ============


The stream and feedthrough budgets hold in both modes. In functional mode the scan ports carry
no function and get the share of a register beside the pin, and in scan shift half the 10 ns
cycle. The outside driver is taken as ``BUFx2_ASAP7_75t_R`` and the outside load as 5 fF on
every port. ``rst_n`` is asynchronous, and its wire inside the block to the synchronizer is bounded to
one cycle.

The partition has one constraint set for all eight instances, both orientations, all four
positions and the feedthrough live or tied off. Its version 1 budgets and the version 2
budgets from the rebudget after first assembly are both kept, and the rebudget record shows
how version 2 was set.


Pins
----

The streams ``s_axis`` and ``m_axis`` have their pins at the north end of the spine, and
``ft_out``, ``clk``, ``rst_n`` and the scan ports at its south end, on M5 and M7. ``clk`` is on
M7 at the middle of the south end. The ``ft_in`` pins are on M6 on the die's west edge, each
level with its pin on ``u_beam0``, the south-west partition. The chip should therefore bring the
beamformer's bus to the west edge and take it from the south end, where it leaves two register
stages later. The pin counts and layers are derived in *Primrose-ARP specification*, section
Top.


Power
-----

The block's power mesh is on M8 and M9 over the whole die, with straps 1.6 um wide every
10.8 um. It is designed to be fed from a bump array on a 32.4 um grid, VDD and VSS in a
checkerboard, each bump feeding the M9 straps of its net under a 16 um pad, and the IR checks
feed it at those points. The block uses 1.75% of the supply in static IR drop
at the top and 0.75% in each partition. The chip's own grid must keep its drop to the feed
points within what remains of its budget. Each SRAM is taken at 2 mW in the IR checks.


Clock and reset
---------------

``clk`` enters at the south end of the spine. There is one clock and one reset, so a reset of
``arp_top`` resets the whole block. ``rst_n`` may be asserted and released at any time, but a
pulse shorter than the shortest honoured pulse of *Primrose-ARP interface*, section Reset, must
not be used. Every beat offered while ``rst_n`` is low may be lost and must be resent, and
configuration is lost at every reset.


Scan
----

``arp_top`` has eight scan chains, each from ``scan_in[k]`` to ``scan_out[k]``, shifted at
100 MHz with ``scan_en`` at 1. Chain k passes the top's own flip-flops of that chain and then
chain k of each partition in floorplan order: ``u_beam0`` to ``u_beam3`` up the west column,
then ``u_beam7`` to ``u_beam4`` down the east column. Both ends of every chain are at the south
end of the spine, beside the scan ports. The scan flip-flops shift their inverted output, so a
chain with an odd number of flip-flops returns its input inverted.

=============  ===========  ========
chains         flip-flops   inverted
=============  ===========  ========
0-2 and 4-6    9,102        no
3 and 7        9,111        yes
=============  ===========  ========

The lengths are those that ``make check-scan-top`` traced in the routed netlists of both levels
of the final build in the run record *Top repeatability, scan order and broadcast registers*,
and the same run shifted every chain in simulation.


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
  within a beam is kept (section Where requests meet).


Open items
----------

Both levels have been routed to GDS and run through the whole sign-off command, and the
partition's timing views exist. With the partition's version 2 budgets the flat run meets the
50 ps boundary target and holds +3.1 ps of hold slack at FF. The open sign-off items are listed,
with their figures, in the sign-off's pending list (``signoff/pending``). The partition's power
and IR figures are estimates, because the SRAMs are taken at 2 mW each and their timing views
are typical only. No abstract or timing model of ``arp_top`` as a whole is built, so a chip
floorplan would take its outline and pins from the top's DEF.
