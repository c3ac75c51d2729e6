Feedthrough strip clock branch
==============================

The 512 feedthrough registers stand in a fence along the partition's west edge, beside their
``ft_in`` pins, and their clock passes the strip's clock gate. The clock enters at the middle of
the east edge, beyond the SRAM column. The stock tree builder could not put buffers inside the
fence, so it legalised the gated branch's leaf buffers in the bands north and south of the
column, nearly one for every register (470 leaves of one load), each with a wire of up to 45 um
to its register. That part of the branch is wire delay, which is the same at every corner, while
the rest of the tree is buffer delay and scales with the corner. The strip therefore moved
against the mean arrival from corner to corner, and its own arrivals spread over 35 ps at FF.

The branch is now drawn by the clock tree stage from the floorplan (``strip_clock`` procedures
beside the stage's script). The strip's registers and their gate are found from the strip's
group, the pair channels from their regions and the column's east edge from the macros. Before
the tree is built, the gate is taken off the clock, so that the builder balances the other
registers alone. After it, a branch leaves the root buffer's output at the strip registers'
middle height and runs west through two repeaters between the root and the column and one in
each pair channel (added to the channel's group). The gate moves to the strip's middle, is sized
to ICGx8DC, and drives 16 leaf buffers in the strip, each at the centre of the 32 registers that
it drives. Every stage is a BUFx12 with at most about 40 um of wire.

The number of repeaters east of the column sets where the strip lands against the mean. A first
try with the stock ICGx1 gate and a mid level of four buffers came out 116 ps late at SS (the
weak gate's output slew was 248 ps); with the larger gate driving the leaves directly, two
repeaters put the strip within 7 ps of the mean at the clock tree stage.

The strip's mean clock arrival against that of all 8,312 registers, each midway between early
and late, on extracted wires of the final database (``make strip-clock-beam``):

.. list-table::
   :header-rows: 1

   * - corner
     - before (commit 1eceb44)
     - after (commit 550e76f)
   * - SS
     - +21.1 ps (strip 330.6 to 357.8, mean 319.8)
     - +4.5 ps (strip 298.4 to 304.4, mean 297.2)
   * - TT
     - +19.0 ps (232.6 to 265.7, mean 225.6)
     - +3.5 ps (209.6 to 215.9, mean 209.7)
   * - FF
     - +17.7 ps (176.6 to 211.7, mean 172.1)
     - +2.0 ps (158.2 to 165.0, mean 160.1)

The run record *First full pass of the 1 GHz grade* gave the strip as 13 ps before the mean at
SS and 54 ps after it at FF. Those figures were read from single hold and setup paths (the
capture register's early arrival at SS and late arrival at FF on the worst ``ft_in`` ends), not
from the strip's mean, so they are not comparable with the table above. On the worst hold end of
that pass, ``ft_out[449]``, the register was clocked at 228.0 ps (late) against a mean of
173.8 ps at FF.

Effect
------

With the strip at the mean, the feedthrough inputs' window holds both checks. The partition's
whole sign-off run on the layout of this branch with the constraints of commit 90e221f passed
every check but ``record`` and the pending row it no longer needed, with hold +0.4 ps at FF
(``ft_in[295]``) and setup +18.5 ps at SS. The first pass had failed hold by -28.0 ps at FF
(508 ends) and -15.1 ps at TT. On the layout of commit 550e76f (``signoff run --only slack``)
hold is +0.6 ps and setup +23.9 ps. The layout's first global route also lost its 3 gcell edges over capacity
beside the strip's south end, where the 470 leaf buffers had stood (run record *Register file
multiplexer padding* covers the edges that remained).
