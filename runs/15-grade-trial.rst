Trial netlist at 1.000 ns
=========================

The first run of the 1 GHz grade synthesized and placed the folded RTL (release 1.3's function)
at 1.000 ns with the 850 MHz flow unchanged, and with the grade's budgets v1 (commit 369e86f,
before the outline rule of c9c69e1, so the floorplan drew its outline from the netlist at 52%).
``make place-beam`` took 20 s, synthesis included. ``make path-classes-beam`` then sorted every
timing end's worst setup path at SS into the plan's classes. The 850 MHz column comes from the
same script on release 1.2's placement, rebuilt from tag v1.2. Both are functional mode with
``scan_en`` held as the sign-off holds it, ideal clocks, placement parasitics, 5% OCV and 35 ps
of uncertainty, and in ps.

=========================  ======  =======  =======  ========  ==========  =======
class                      ends    failing  < 50 ps  1 GHz     850 MHz     850 MHz
                                                     worst     worst       < 50 ps
=========================  ======  =======  =======  ========  ==========  =======
unit stage                 1,451   20       114      -20.0     +12.1       75
  fp_add (stage 2)                 20                -20.0     +12.1
  fp_mul (stage 1)                 0                 +24.8     +14.2
  fp_rsqrt                         0                 +18.4     +21.6
admission and control      10,107  0        10       +14.6     +103.3      0
ports and feedthrough      1,700   0        0        +219.1    +73.5       0
result-to-operand loop     4,001   0        0        +251.2    +498.7      0
SRAM access                552     0        0        +566.6    +783.3      0
=========================  ======  =======  =======  ========  ==========  =======

The worst end at 1 GHz is the adder's second stage in ``adder_unit[1]``, from ``stage1_small[3]``
through the 21-bit addition (360 ps), the leading-zero count and shift (to 696 ps), the rounding
and exponent (to 865 ps) and the flush and saturation select, whose enable drives 19 loads, to
``y[11]`` at 945.1 ps against 925.1 ps required. The worst control end runs from the sequencer's
``gate_counter`` to the state SRAM address. Synthesis reports each level close to its own clock
(it met 1,000 ps by its estimate with 4 ps to spare), which is why the 850 MHz placement shows
smaller margins than its routed sign-off (+46.1 ps) and why the plan's figures of -122 and
-115 ps, scaled from release 1.3's flat run, did not appear.

The same netlist went on through the clock tree stage, whose repair left the partition at
+36.1 ps setup and +8.0 ps hold, and routed at +35.4 / +10.9 ps with the 850 MHz scripts. Hold
and setup in the layout's own reports at placement also hold the scan enable at the functional
clock (a -60.3 ps path from ``scan_en`` to the feedthrough flops' scan enables); the clock tree
stage repairs those ends, and sign-off holds ``scan_en`` in functional mode.

Unit depths 
----------- 

The schedule generator was run for each mix of unit depths with four multipliers, on a copy of
the RTL whose ``LATENCY`` was changed; the committed RTL keeps two cycles in both units.

====================  ================  ===========  ===============================================
fp_mul, fp_add        lower bound       generator    schedule
====================  ================  ===========  ===============================================
2, 2                  103               107          II 64, 2 contexts, mux 15 inputs, 127 registers
3, 2                  115               119          II 64, 2 contexts, mux 16 inputs, 142 registers
2, 3                  119               none         no modulo schedule within 128 cycles
3, 3                  131               none         no modulo schedule within 128 cycles
====================  ================  ===========  ===============================================

Only the multiplier could take a third cycle, and its first stage is not the limiting class, so
a third cycle would cost 12 cycles of the chain and 360 flops and would not move the adder.
Both units stay at two cycles, and the chain stays at 107 cycles. The adder's stage keeps its
structure: it failed by 20 ps at placement and passed by 35 ps after the clock tree stage's
repair, and no RTL change was made for timing.

Threshold voltage 
----------------- 

Synthesis maps to RVT and LVT. The grade's netlist holds 6,551 LVT cells of 37,370 (17.5%),
against 3,938 of 36,708 (10.7%) at 850 MHz. SLVT libraries are not loaded in synthesis or in the
layout, so no stage can place an SLVT cell, and the flat run reports 0.0% SLVT over both levels.

Outline 
------- 

The grade's netlist has 5,283.4 um2 of standard cells against release 1.2's 5,218.4 um2, 65.0 um2
more, 0.31% of the 850 MHz core of 20,842 um2. Under the plan's rule the 850 MHz outline is kept
(180.846 x 118.800 um), and the floorplan script now applies the rule (commit c9c69e1). The
partition starts at 52.3%. With that outline the placed classes at SS read unit stage +35.3,
control +67.9, feedthrough +219.3, loop +245.4 and SRAM +584.1 ps, with no failing end.

What was not run 
---------------- 

The trial table is at placement only. Hold by class was not sorted. The class rules go by the
names of start and end (ports or the feedthrough strip, then SRAM pins, then a unit's registers,
then operand and register-file registers fed from the datapath, then the rest), so the sample
FIFO's paths into the register file count as admission and control.
