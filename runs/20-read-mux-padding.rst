Register file multiplexer padding
=================================

In the grade's first pass the partition started global routing with 3 gcell edges over
capacity (M4 and M6, at 10.3 to 12.5 um by 17.1 to 19.4 um) and detailed routing with 1. They
lay beside the south end of the feedthrough strip, among the leaf buffers that the stock tree had
put there for the strip's registers. The strip's own clock branch (run record *Feedthrough strip
clock branch*) took those buffers away, and the edges there with them.

The same run then showed 8 edges over capacity at the first global route (7 on M4, 1 on M6) and
5 at the start of detailed routing, all horizontal and each over by one track, in one gcell
column at x = 130.5 um, y = 36.5 to 43.3 um. The cells under it are the register file's read
multiplexers (49 AO332 and 34 OA332 in that 7 by 12 um window, with 42 of the file's registers),
and the nets through it are their local wiring and the ``ft_out`` bus on M6, which takes every
other M6 track from the column's east edge to the pins.

The multiplexers already had one site of space on each side. With two (``mux_padding``), placement
spreads them further, and no edge is over capacity at any of the route stage's three global
routes. The route stage now keeps each report (``congestion_global``, ``congestion_detailed`` and
``congestion_repair``) and writes a clean one as such, because the router writes none when
nothing is over, and a report left from an earlier run had been read as current once.

.. list-table::
   :header-rows: 1

   * - 
     - first pass (commit 1eceb44)
     - strip branch, padding 1
     - padding 2 (commit 550e76f)
   * - edges over capacity, first global route
     - 3
     - 8
     - 0
   * - edges over capacity, start of detailed routing
     - 1
     - 5
     - 0
   * - edges over capacity, routing after repair
     - not kept
     - not kept
     - 0
   * - final setup / hold in the layout's session
     - +26.1 / -43.9 ps
     - +15.0 / +2.7 ps
     - +20.5 / +3.0 ps
   * - detailed routing violations at the end
     - 0
     - 0
     - 0

The padding takes no cell area. Placement utilization after the route stage's repair is 59.9%,
against 59.7% with one site.
