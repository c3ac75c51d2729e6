Primrose-ARP specification
==========================

Primrose-ARP is the adaptive range filter of one polarization of a phased-array weather radar
processor. For each of eight receive beams it keeps a 4 x 4 Hermitian covariance of the
oversampled range samples of every gate, factors it, and forms the minimum-variance output of
the gate together with its lag-0 and lag-1 moments over a dwell. The processor carries two
such subsystems, one per polarization.

The design is eight copies of one hardened partition, ``arp_beam``, placed four on each side of
a vertical spine, the top level ``arp_top``. Each partition filters one beam. The top receives
one 128-bit AXI4-Stream of samples and configuration, broadcasts it down the spine, merges the
eight partitions' moments onto one 128-bit AXI4-Stream, and carries the beamformer's 512-bit
feedthrough bus through one partition to the spine's south end. Everything runs on one clock,
``clk``, at 850 MHz in the ASAP7 kit.

.. list-table:: Main figures
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - figure
     - basis
   * - clock
     - 850 MHz (1.176 ns) at SS, 0.63 V, 100 C, with 5% OCV, hold also at FF
     - requirement
   * - gate-pulse interval of one partition
     - 64 cycles, 13.3 million gate-pulses a second
     - bench figure ``gate_pulse_cycles``, section Verification
   * - cells
     - 36,645 a partition, 14,304 in the top, 307,464 in all
     - synthesis, section Sizes (plan 228,000)
   * - SRAMs
     - four ``fakeram_256x128`` a partition, 32 in all
     -
   * - partition die
     - 180.85 x 118.80 um
     - floorplan of the synthesis in section Sizes
   * - top die
     - 423.79 x 517.59 um
     - derived from the partition's die, section Floorplan

The ports, beat layouts, flags and state word are specified in *Primrose-ARP interface*. This
document specifies the function, the arithmetic and the implementation.


Arithmetic
----------

Number format
~~~~~~~~~~~~~

Every value inside the datapath is a 24-bit float (fp24) with a 17-bit significand. The format
is narrower than IEEE single precision and sized to 16-bit input data, in the way that a
float operator can be fitted to the precision a design needs (*Floating-Point Operators with
FloPoCo*, sections 2.4 and 3.1, which treats a 24-bit format of similar shape).

=====  ==============================
bits   field
=====  ==============================
23     sign s
22:16  exponent field e, biased by 63
15:0   fraction f, with a hidden one
=====  ==============================


A value with e from 1 to 127 is (-1)^s x 1.f x 2^(e-63). An exponent field of 0 is zero,
whatever the sign and fraction. The largest finite value is ``24'h7FFFFF``
((2 - 2^-16) x 2^64), and the smallest nonzero magnitude is 2^-62. There is no infinity and no
NaN.

Rounding and range
~~~~~~~~~~~~~~~~~~

Every result is the exact result rounded to 17 significant bits, to nearest with ties to even,
with the exponent taken as unbounded. A carry out of rounding renormalizes the significand.
After rounding, a result with an exponent field above 127 saturates to the largest finite value
with the result's sign, and one with an exponent field below 1 flushes to zero. Every zero
result is the canonical +0 (``24'h000000``).

Operations
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - operation
     - result
     - latency (cycles)
   * - ``fp_mul(a, b)``
     - +0 if either operand is zero, else the product of the 17-bit significands with sign
       s_a xor s_b and exponent e_a + e_b - 63, rounded
     - 2
   * - ``fp_add(a, b)``
     - the exact sum, rounded. Exact cancellation gives +0. A zero operand acts as 0, so
       ``fp_add(0, b)`` is b
     - 2
   * - ``fp_sub(a, b)``
     - ``fp_add`` of a and b with its sign inverted
     - 2
   * - ``fp_from_int(v, SHIFT)``
     - the 16-bit two's-complement v times 2^-SHIFT, exact, and +0 for v = 0. SHIFT is 0 for
       samples and 15 for the steering vector (Q1.15)
     - 0
   * - ``a < b``
     - ordinary signed numeric comparison, in which every zero compares equal
     - part of ``fp_rsqrt``
   * - ``rsqrt_floor(p, ref)``
     - reciprocal square root with the pivot floor, below
     - 4

Each unit takes its operands in cycle t and gives a registered result in cycle t + latency.
The units are fully pipelined, and each exports its latency as the parameter ``LATENCY``.
``fp_from_int`` is combinational.

Reciprocal square root with pivot floor
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``rsqrt_floor(p, ref)`` returns r, close to 1/sqrt(v), and a flag. It is computed in exactly the
following steps, which the reference model and the RTL both implement.

#. The floor is ref x 2^-13, formed by subtracting 13 from ref's exponent field. The floor is
   +0 if ref is zero or negative or its exponent field is 13 or less.
#. If p < floor, then v = floor and the flag is 1. Otherwise v = p and the flag is 0.
#. If v is zero, r is ``24'h7FFFFF``. The value v cannot be negative, because a negative p is
   below every floor, including a floor of +0, and is replaced by it.
#. Otherwise let M = 2^16 + f and E = e - 63 for v. If E is odd, X = 2M, Ee = E - 1 and
   odd = 1. If E is even, X = M, Ee = E and odd = 0. X is 18 bits wide, and x = X / 2^16 lies
   in [1, 4).
#. The seed is Y0 = TABLE[i] with the 8-bit index i = {odd, f[15:9]}. With k = f[15:9],
   TABLE[i] = round_half_up(2^11 / sqrt(x_mid)), where x_mid = (1 + (k + 0.5) / 128) for
   odd = 0 and twice that for odd = 1. The entries run from TABLE[0] = 2044 to
   TABLE[255] = 1025, and y0 = Y0 / 2^11.
#. One Newton step follows in integers: S = Y0 x Y0, T = (X x S) >> 20 (truncated),
   U = 3 x 2^18 - T and P = Y0 x U. The value y1 = P / 2^30 is the refined reciprocal square
   root of x.
#. P is normalized to 17 bits with its leading one at bit 16, rounding the dropped bits to
   nearest with ties to even. A rounding carry to 2^17 halves the significand and raises the
   leading-one position by one. With n the position of P's leading one after that, the result
   has sign 0, unbiased exponent n - 30 - Ee / 2, and fraction equal to the low 16 bits of the
   significand. No overflow or underflow can occur.

.. table:: Widths of the Newton step

   ========  =============  ========================
   quantity  definition     width
   ========  =============  ========================
   X         M or 2M        18 bits unsigned
   Y0        TABLE[i]       12 bits unsigned
   S         Y0 x Y0        24 bits
   T         (X x S) >> 20  19 bits
   U         3 x 2^18 - T   20 bits, always positive
   P         Y0 x U         30 bits
   ========  =============  ========================


The widths of T, U and P are the largest that occur over every one of the 2^17 combinations
of fraction and exponent parity, as computed with the reference model. Over the same inputs
the worst error of r is 1.216 ulp of the exact reciprocal square root, which is the figure that
the reference model's accuracy test (``test_rsqrt_accuracy``) prints and bounds at 2 ulp.

Clutter-to-noise range and diagonal loading
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each Cholesky pivot carries a rounding error of a few ulp of its diagonal term. When one strong
echo dominates the four samples of a gate, R is almost of rank one, and the later pivots are
small differences of large terms, so rounding can make them negative. The design therefore
floors every pivot at 2^-13 of its own loaded diagonal term R_jj + delta and records the event
in the sticky pivot flag of the gate. The output of a flagged gate is finite and bit-exact with
the model, but it is not an accurate minimum-variance estimate.

The diagonal loading is set from the noise power sigma^2 of one complex sample and the
forgetting factor lambda as delta = 20 sigma^2 / (1 - lambda), twenty times the noise floor that
R converges to. For a clutter-to-noise ratio c, the loaded diagonal term is then about
(c + 21) sigma^2 / (1 - lambda) and the later pivots about 21 sigma^2 / (1 - lambda), so the floor
is reached near c = 21 x 2^13, about 52 dB. Rounding degrades the output well before that.

The supported clutter-to-noise range is 0 to 40 dB. It is the range in which the 99th
percentile of the output error stays below 0.1 of the rms output and no pivot is floored. The
figures below come from the model's accuracy sweep (``model/accuracy.py``), which compares the
model with double precision. It runs with its defaults, which are lambda = 1 - 2^-7, delta as
above, noise of 8 LSB rms per complex sample (sigma^2 = 64) and one echo off the look
direction, and measures the last 256 of 512 pulses on 8 gates.

.. table:: Accuracy against double precision

   =======================  ============  =========================  =======  =================
   clutter-to-noise (dB)    median error  99th percentile error      floored  clutter left (dB)
   =======================  ============  =========================  =======  =================
   0                        1.4e-5        4.5e-5                     0%       -13.1
   20                       2.3e-4        6.7e-4                     0%       -15.4
   30                       1.4e-3        5.6e-3                     0%       -22.9
   35                       4.9e-3        1.7e-2                     0%       -24.0
   40                       1.7e-2        6.7e-2                     0%       -22.6
   45                       4.1e-2        1.5e-1                     0%       -24.0
   50                       1.6e-1        6.3e-1                     0%       -23.8
   55                       3.9e-1        1.7                        100%     -22.8
   =======================  ============  =========================  =======  =================

Errors are abs(y - y_double) over the rms of y_double. The floored column counts gate-pulses
with a floored pivot, and the last column is the clutter power that the double-precision filter
leaves in y, over its noise power.


Function of one partition
-------------------------

Each gate-pulse brings four complex samples x = (x_0, x_1, x_2, x_3) of one gate. For every
gate of a 256-gate block, a 512-bit state word holds the covariance R (four real diagonal terms
and six complex terms below the diagonal, 16 floats), the lag-0 sum R0 (1 float), the lag-1
sum R1 (complex), the previous output y_prev (complex), a sticky pivot flag, a sticky framing
flag and the dwell's pulse count. The layout is given in *Primrose-ARP interface*, section State
word. With the forgetting factor lambda, the loading delta and the steering vector s of the
beam's configuration, each gate-pulse

#. updates R to lambda R + x x^H,
#. factors A = R + delta I as L L^H by Cholesky, keeping d_j = 1 / L_jj from a reciprocal
   square root of each pivot,
#. solves L u = x and L v = s by forward substitution,
#. forms the minimum-variance output y = v^H u / v^H v, which equals
   s^H A^-1 x / s^H A^-1 s, and
#. adds abs(y)^2 to R0 and y conj(y_prev) to R1, and stores y as y_prev.

The quotient v^H u / v^H v is the normalized form of the terms s^H R^-1 x and s^H R^-1 s that
adaptive detectors are built from, and the covariance update is the exponentially weighted form
of the sample covariance estimate (*Space-Time Adaptive Processing in FPGA*, sections 3.1 and
3.2).

The dwell flags on the sample beat decide which parts of the state word are taken as zero
before the update and when the moments are emitted (*Primrose-ARP interface*, section Dwell
flags). Of the gate-pulses that emit, only those whose gate lies in the beam's gate window send
a moment beat (*Primrose-ARP interface*, section Gate window).

Operation order
~~~~~~~~~~~~~~~

Float addition does not associate, so the order of every operation is part of the function.
The reference model writes the order below once, as one function that calls only ``mul``,
``add``, ``sub`` and ``rsqrt_floor``. The schedule generator traces that same function to build
its dataflow graph, so the model and the hardware cannot differ in order.

The inputs are fp24 values, already masked by the dwell flags. They are the 21 state floats, the
sample x (converted with SHIFT 0), the steering vector s (converted with SHIFT 15), lambda and
delta.
Each complex function below is a fixed sequence of real operations, and a complex tree sums each
component separately.

::

    prod(a, b)       = ( sub(mul(a.re, b.re), mul(a.im, b.im)),
                         add(mul(a.re, b.im), mul(a.im, b.re)) )
    prod_conj(a, b)  = ( add(mul(a.re, b.re), mul(a.im, b.im)),
                         sub(mul(a.im, b.re), mul(a.re, b.im)) )        a times conj(b)
    mag2(a)          =   add(mul(a.re, a.re), mul(a.im, a.im))
    cadd, csub       =   add or sub of each component

    tree(t0)             = t0
    tree(t0, t1)         = add(t0, t1)
    tree(t0, t1, t2)     = add(add(t0, t1), t2)
    tree(t0, t1, t2, t3) = add(add(t0, t1), add(t2, t3))

    1  covariance update
       for j in 0..3:
           R'jj = add(mul(lam, Rjj), mag2(x_j))
       for (i, j) in (1,0), (2,0), (3,0), (2,1), (3,1), (3,2):
           R'ij = cadd((mul(lam, Rij.re), mul(lam, Rij.im)), prod_conj(x_i, x_j))

    2  Cholesky, j outer and i inner, both ascending
       for j in 0..3:
           a_jj = add(R'jj, delta)
           piv_j = a_00                                              for j = 0
                   sub(a_jj, tree(mag2(L_jk) for k < j))             for j > 0
           (d_j, flag_j) = rsqrt_floor(piv_j, a_jj)
           for i in j+1..3:
               c = R'ij                                              for j = 0
                   csub(R'ij, tree(prod_conj(L_ik, L_jk) for k < j)) for j > 0
               L_ij = (mul(c.re, d_j), mul(c.im, d_j))

    3  forward solves, first w = x giving u, then w = s giving v
       for j in 0..3:
           t = w_j                                                   for j = 0
               csub(w_j, tree(prod(L_jk, out_k) for k < j))          for j > 0
           out_j = (mul(t.re, d_j), mul(t.im, d_j))

    4  output
       q = tree(prod_conj(u_j, v_j) for j in 0..3)                   v^H u
       e = tree(mag2(v_j) for j in 0..3)                             v^H v
       (r, unused) = rsqrt_floor(e, +0)
       inv = mul(r, r)
       y = (mul(q.re, inv), mul(q.im, inv))

    5  moments
       R0' = add(R0, mag2(y))
       R1' = cadd(R1, prod_conj(y, y_prev))
       y_prev' = y

A gate-pulse returns the 21 new state floats (R', R0', R1', y_prev'), the output y and the
four pivot flags flag_0 to flag_3. The fifth reciprocal square root has ref = +0, so it is
never floored, and its flag is not used. The order contains 185 multiplies, 139 adds and
subtracts and 5 reciprocal square roots.

Operands of ``mul`` and ``add`` commute exactly, so only the association above is binding, not
the order of the two operands of one call.

With the zero configuration that a reset leaves, lambda, delta and s are +0. Then v = 0,
e = +0, r = ``24'h7FFFFF``, inv saturates to the largest finite value, q = +0 and y = +0. The
outputs of such gate-pulses are still exactly those of the model.


Datapath and schedule
---------------------

The partition is a statically scheduled datapath without stalls. It has ``MULTIPLIERS`` real
multipliers, as many adders and one reciprocal square root unit. ``MULTIPLIERS`` is 4 in this
design, and the top never overrides it. The schedule generator also supports 5 and 6.

A frame counter runs continuously with a period of II = ceil(256 / ``MULTIPLIERS``) cycles. At
4 multipliers, II is 64 cycles, so one partition takes 13.3 million gate-pulses a second.

Admission
~~~~~~~~~

A gate-pulse can start only at cycle 0 of a frame, and only when every one of these holds:

- the beat at the head of the sample FIFO is a sample beat,
- the zero-fill after reset is complete,
- the register context of this frame is free,
- an egress slot is free, if the gate-pulse will send a moment beat (section Gate window),
- no gate-pulse in flight has the same gate.

Contexts are used in turn, one for each frame. A configuration beat at the head of the FIFO
waits until no context is in use, is then written into the configuration registers, and leaves
the FIFO in the same cycle. Once a gate-pulse is admitted, nothing stops it.

Gate window
~~~~~~~~~~~

The window's first and last gates, F and L, are two 8-bit registers of ``beam_config``. A
configuration beat of index 2 writes them, and a reset sets them to 0 and 255. The sequencer
decides at admission, where the gate index, the last-pulse flag and ``tlast`` of the head sample
are known, whether the gate-pulse sends a moment beat (last-pulse flag and F <= gate <= L) and
whether that beat carries ``tlast`` (``tlast``, or gate = L with L below 255). Both decisions
travel with the context. The send decision sets the egress slot condition of admission, the slot
reservation and the push into the egress FIFO. The write-back follows the last-pulse flag alone,
so a gate outside the window is written back like any other. The window cannot change while a
gate-pulse is in flight, because a configuration beat waits for the contexts to empty.

The comparisons lie on the admission path, through the slot condition. In the netlist of
release 1.3 they are LVT carry chains over the low four bits, joined by the strict comparison
and equality of the high four bits, and they take 253 ps of the 356 ps of setup slack at SS
that the slot condition has without the window.

State access
~~~~~~~~~~~~

The state word of the admitted gate is read at cycle 0 of the admission frame and arrives
``STATE_READ_LATENCY`` = 4 cycles later, when the dwell flags mask it. The updated word is
written at cycle ``WRITE_SLOT`` of frame ``WRITE_FRAME`` after admission, which the generator
chooses just after the last stored result is ready. No write falls in cycle 0 of a frame, so
reads and writes never meet on the single-port SRAMs. The write of every gate-pulse must follow
its read within 128 cycles. The schedule generator checks this bound, and an RTL assertion
checks it in every simulation.

Modulo schedule
~~~~~~~~~~~~~~~

Every operation of the dataflow graph has a fixed cycle offset from the state read and a fixed
unit. Only these offsets and units change with ``MULTIPLIERS``, so the results are bit-identical
for 4, 5 and 6. The schedule is a modulo schedule of period II, in which no unit issues two
operations in one cycle of the frame, whatever gate-pulses are in flight. A schedule of length L
from read to write-back needs ceil(L / II) contexts.

Adder k can take the result of multiplier k on its first operand and that of multiplier k + 1
(modulo ``MULTIPLIERS``) on its second, straight from the multiplier's result register. Every
other operand comes from the banked register file through one operand register for each unit
input. The generator places every value in a register so that no operand multiplexer has more
than 16 inputs, which keeps the result-to-operand loop within one cycle. Units and register file
are placed as one cluster.

.. table:: Schedules written by the generator

   ============================================  ============  =============  =============
   ``MULTIPLIERS``                               4             5              6
   ============================================  ============  =============  =============
   II (cycles)                                   64            52             43
   write-back, cycles after the read             107           111            107
   write-back (``WRITE_FRAME``, ``WRITE_SLOT``)  1, 43         2, 7           2, 21
   contexts                                      2             3              3
   registers of 24 bits                          127           158            169
   of these, holding stored floats               37            53             53
   largest operand multiplexer (inputs)          15            14             15
   multiplier, adder, rsqrt occupancy            72%, 54%, 8%  71%, 53%, 10%  72%, 54%, 12%
   control table (rows x bits)                   128 x 325     156 x 436      129 x 477
   ============================================  ============  =============  =============


The figures are those that ``gen/schedule.py --check --verbose`` prints for the committed
packages. The 107-cycle schedule at 4 multipliers agrees with the plan's estimate of about 105
cycles for the dependent chain, which runs through the covariance update, the four pivots, the
last solve step, the two inner products, the reciprocal and the moment update. Three-cycle
units would have taken it past the 128-cycle bound, so the units are two cycles deep.

The generator is committed with the packages it writes, one for each allowed value of
``MULTIPLIERS``. It checks the unit limits in every cycle of the frame, every dependence and
chained operand, the register allocation, the multiplexer widths, the 128-cycle bound, and that
the write-back plus the send time of a moment beat (3 cycles) fits in the egress FIFO's depth
times II. It then simulates its own tables over six gate-pulses against the model's function.
Each check has a fault that the generator can inject to see it fail.

Egress
~~~~~~

The moment beat of an emitting gate-pulse is formed at its write-back from the stored R0, R1 and
y_prev and the new flags and count. An egress slot is reserved at admission and held until the
beat leaves the partition, at least 110 cycles at 4 multipliers. The egress FIFO therefore has one entry
more than there are contexts, 3 entries at 4 multipliers. With only as many entries as contexts,
emitting gate-pulses at 5 multipliers would be admitted in two of every three frames, 78 cycles
a gate-pulse.


Sizes
-----

The partition was synthesized at full size with ``MULTIPLIERS`` at 4, on the SS libraries with
RVT and LVT cells. The figures are those of the run record *First synthesis and the multiplier
count*.

.. table:: Sizes at synthesis

   ===================================  ================  =======  ========================
   item                                 synthesis         plan     note
   ===================================  ================  =======  ========================
   cells in one partition               36,645            27,000   sign-off limit 54,000
   flip-flops in one partition          8,290             6,000
   cells of the top's own logic         14,304            12,000   sign-off limit 24,000
   cells in all                         307,464           228,000  8 partitions and the top
   SRAMs in all                         32                32       ``fakeram_256x128``
   RVT, LVT and SLVT cells              89.2%, 10.8%, 0%           SLVT limit 25%
   ===================================  ================  =======  ========================

The partition is 36% larger than the plan's estimate. The excess lies in the register file,
which keeps a copy of a value for each operand port that reads it so that every read
multiplexer stays within 16 inputs, and in an inverter beside most flip-flops, whose only kit
cell has an inverted output. Every larger multiplier count makes the engine larger still, so
``MULTIPLIERS`` stays at 4. Of the partition's flip-flops, 3,480 are the register file and
operand registers of the schedule (127 and 18 registers of 24 bits), 1,024 the state read and
write words and 512 the feedthrough station.


Floorplan
---------

Partition outline
~~~~~~~~~~~~~~~~~

The partition is a rectangle of about 1.5 to 1 whose short edges are the outer edge and the
spine edge. The floorplan computes its core from the synthesized netlist. The area of cells and
SRAMs over the starting utilization of 52% gives the core area, the aspect ratio of 1.5 gives
the height, and both are rounded up to whole rows (0.27 um) and sites (0.054 um). The height
is never less than the SRAM height plus two bands of 13 um, 110 um. The row count then moves by
up to eight rows, the fewest that let the centred SRAM column sit within 0.14 um of its 2.16 um
placement grid, and the width follows from the area. A margin of 1.08 um on every side gives
the die. The figures are those of the run record *Partition placement, clock tree and
routing*.

.. table:: Outline of the partition

   ==============================================  ===================
   quantity                                        figure
   ==============================================  ===================
   cell area of the synthesized netlist            5,217 um^2
   SRAM area, 4 x 16.72 x 84 um                    5,618 um^2
   core area at 52%                                20,837 um^2
   rows at 1.5 to 1                                437
   rows that put the SRAM column on its grid       432 (116.64 um)
   core                                            178.69 x 116.64 um
   die with the 1.08 um margin                     180.85 x 118.80 um
   utilization of the routed partition             60.5%
   ==============================================  ===================

The flow swaps every flip-flop for a scan flip-flop after the floorplan and adds port buffers
and repair, so the utilization grows from 52% to 58% at placement and 60.5% when routed.

The copies ``u_beam0`` to ``u_beam3`` are placed R0 from south to north on the west side of the
spine, and ``u_beam4`` to ``u_beam7`` are placed MY on the east side. In R0 the outer edge is
west and the spine edge is east.

Partition layout
~~~~~~~~~~~~~~~~

From west to east the partition holds:

- a fenced strip 6 um wide along the outer edge that holds the 512 feedthrough flip-flops, each
  on the row of its own pins, with its output inverter, its input port buffer and its hold
  buffers, so that they sit by ``ft_in``,
- two SRAM pairs, each with a 12 um channel fenced for its state registers and their enable
  multiplexers. The west pair faces its channel (``u_sram0`` placed MY, channel, ``u_sram1``
  placed R0). In the east pair ``u_sram2`` is placed MY facing the channel, and ``u_sram3`` is
  also placed MY, so that its pins face the datapath and its registers stand beside it there.
  The west pair holds bits 0 to 255 of the state word and the east pair bits 256 to 511,
- the datapath cluster of register file and float units against the spine edge, with
  ``beam_ingress`` and ``beam_egress`` by the pins.

Every SRAM has a 1 um halo. The SRAM column runs from about 7 um to about 102 um from the
core's outer edge, which leaves about 77 um of the 178.7 um width for the datapath cluster.

The SRAMs are 16.72 um wide and 84 um tall, have their pins on one long edge on M4, and block
M1 to M4. The SRAM column is centred in the height, 0.12 um off centre on its grid, which
leaves bands of 16.2 and 16.4 um below and above it for cells and wiring.

The west pair's state words move as 128-bit beats, one SRAM a cycle, so the pair needs one
128-bit read bus and one 128-bit write bus (256 nets) to the datapath. These nets route through
the two bands on M2 and M4, not over the east pair. Each band offers 340 M4 tracks (pitch
48 nm), or 255 after the router's 25% derate, for about 140 nets.

Tracks over the SRAMs
~~~~~~~~~~~~~~~~~~~~~

The feedthrough runs straight across the partition on M6, each bit on one track from its
``ft_in`` pin on the outer edge to its ``ft_out`` pin on the spine edge. Each bit is one wire
from the inverter beside its flop in the strip to a port buffer at the east edge of the SRAM
column, so that no repeater of the bus stands in the bands. The bits take every
second free M6 track over the SRAM column. M5 carries the SRAMs' supply over them, and the M6
supply straps alternate between VDD and VSS every 12 um, with a keep-out of 0.4 um each side
of a strap's centre line for the pins.

===================================================================  ======  ===================
quantity                                                             figure  basis
===================================================================  ======  ===================
M6 tracks over 84 um at a pitch of 64 nm                             1,312   kit
tracks in the keep-outs of 7 straps (12.5 each)                      88      12 um strap spacing
free tracks                                                          1,224   derived
tracks spanned by the feedthrough (512 bits at every second track)   1,023   derived
usable M6 tracks over ``u_sram3``, after every strap and the derate  826     floorplan check
nets over ``u_sram3`` in the column's rows, in the placed design     565     floorplan check
===================================================================  ======  ===================

The east SRAM ``u_sram3`` is the narrowest point, since everything that the datapath
exchanges with the column in the column's rows crosses it. The plan counted about 540
crossing nets and placed both SRAMs of each pair facing their channel. That count left out
the east pair's own data. With ``u_sram3`` facing the channel, its 128-bit read and write
words and those of ``u_sram2`` (about 530 nets) all had to leave the channel over ``u_sram3``
beside the bus, and the check counted 1,000 nets against the 826 usable tracks. Turned to face
the datapath, ``u_sram3`` exchanges its words with the datapath directly, and only
``u_sram2``'s words cross it. The count includes the channel's nets and the port and repair
buffers of crossing nets, and leaves out nets whose pins west of the SRAM lie in the bands,
since these route through the bands. With the kit's stock M6 straps every 5.4 um and the
west pair's state nets also crossing on M6, the column would have been oversubscribed, so the
strap spacing and the band routing above are required.

Global routing of the partition ends with 7 gcell edges over their derated capacity at the first
global route and 3 where detailed routing starts, each over by one track, and detailed routing
converges to no violations. The edges left lie along the east edge of ``u_sram3``, where nets
from the south band turn toward the datapath beside the bus, and one each in the south band and
at the south end of the feedthrough strip. Three
placement rules keep the rest clear. A channel register's enable multiplexer, which reads the
register back, is fenced with it, since outside the channel its loop crossed the next SRAM
twice. The register file's eight-input read multiplexers get one site of space on either
side, and global placement aims at a density of 0.55. The floorplan check holds the crossing
nets within the usable tracks and the placed utilization within 52% to 64%, and a script sums
the router's congestion over the column after routing. The attempts and their figures are
recorded in *Runs*.


1 GHz grade
-----------

The 1 GHz grade is the same function at a shorter clock period. It has the ports, modes, pin
sides and floorplan rules of the 850 MHz design described above, and only the figures of this
section differ. Its sign-off configurations are ``arp_beam_1g`` and ``arp_top_1g``.

Clock and top budgets
~~~~~~~~~~~~~~~~~~~~~

``clk`` runs at 1.000 ns in functional mode and at 10 ns in scan shift. As at 850 MHz, setup is
timed at SS (0.63 V, 100 C) and hold at FF, with 5% OCV and a clock uncertainty of 35 ps for
setup and 8 ps for hold. Each port budget of the top is the 850 MHz figure's share of the period, rounded
up to 5 ps, and a stream's budget also holds its ready signal. The minimum figures and the scan
ports' budgets do not change. ``rst_n`` is bounded by a maximum delay of one cycle, 1,000 ps,
and its hold is not checked.

.. table:: Maximum port budgets of the top (ps)

   ==========================================  =======  ==============  =====
   ports                                       850 MHz  x 1000 / 1176   1 GHz
   ==========================================  =======  ==============  =====
   ``s_axis_*`` in, ``s_axis_tready`` out      530      450.7           455
   ``m_axis_tready`` in, ``m_axis_*`` out      470      399.7           400
   ``ft_in``                                   650      552.7           555
   ``ft_out``                                  590      501.7           505
   ==========================================  =======  ==============  =====

The static IR drop limit of 2.5% is split into 1.0% for the partition and 1.5% for the top,
against 0.75% and 1.75% at 850 MHz. The grade's sign-off times its layout at 1 GHz only.

Partition budgets
~~~~~~~~~~~~~~~~~

The partition's budgets count from the mean clock arrival at its registers, taken as a number,
for inputs and outputs alike. No clock reconvergence credit is then taken from a reference
register, which the register at the other end, on a branch of the top's tree, does not have.
This applies in sessions of one corner (sign-off and flat timing). The layout's sessions hold SS
and FF together and keep the register nearest the mean, and once the tree is built they move each
figure by that register's offset from the mean at the corner that binds it (SS for maximum
figures, FF for minimum ones). A hand-off SDC written from a session keeps the register.

Version 1 of the grade is the 850 MHz version 1, which assumes a spine register beside every
pin. It gives 200 ps maximum and 20 ps minimum on inputs, 200 and -10 ps on outputs, and
4,000 ps on the scan ports in scan shift. ``ft_in`` takes 681 ps, the grade's 555 ps outside the block plus the 126 ps of
spine input buffer that the 850 MHz version 1 counted (776 - 650). Version 2 takes the figures
below from the flat timing of the grade's first assembly, and the constraints read it. Every
port not listed keeps version 1. The method and the evidence are given in *Port budgets of
arp_beam*, section 1 GHz grade.

.. table:: Partition budgets of version 2 that differ from version 1 (ps)

   ============================  ============  ============
   port                          v1 max, min   v2 max, min
   ============================  ============  ============
   ``smp_data``                  200, 20       340, 20
   ``smp_user``                  200, 20       330, 20
   ``smp_last``                  200, 20       305, 20
   ``mom_credit``                200, 20       240, 20
   ``rst_n``                     200, 20       215, 20
   ``ft_in``                     681, 10       775, -10
   ``scan_in``, functional       200, 20       520, 20
   ``smp_credit``                200, -10      200, -20
   ``mom_data``, ``mom_user``    200, -10      200, -75
   ``mom_last``                  200, -10      200, -35
   ``mom_valid``                 200, -10      200, -25
   ``ft_out``                    200, -10      200, -70
   ``scan_out``, functional      200, -10      435, -10
   ``scan_out``, scan shift      4000, -10     5205, -10
   ============================  ============  ============

Unit depths
~~~~~~~~~~~

``fp_mul`` and ``fp_add`` stay two cycles deep, and ``fp_rsqrt`` is unchanged. The schedule
generator was run at 4 multipliers for each mix of unit depths. Its chains below are in cycles
from the state read to the write-back, and each schedule found has II 64 and 2 contexts.

.. table:: Chain length by unit depth

   ==========================  ===========  =================  =========  ===========
   multiplier, adder (cycles)  lower bound  generator's chain  registers  largest mux
   ==========================  ===========  =================  =========  ===========
   2, 2                        103          107                127        15
   3, 2                        115          119                142        16
   2, 3                        119          none
   3, 3                        131          none
   ==========================  ===========  =================  =========  ===========

The 142 registers of 24 bits are 3,408 flops. With a three-cycle adder the generator finds no
modulo schedule within 128 cycles, so only the multiplier could take a third cycle. At the trial
placement the multiplier's first stage was not limiting (+24.8 ps), while the adder's second
stage was (-20.0 ps at placement, and +36.1 ps for the whole partition after the clock tree stage's repair). A third multiplier cycle
does not shorten the adder's stage, so both units stay at two cycles (run record *Trial netlist
at 1.000 ns*).

Feedthrough strip clock
~~~~~~~~~~~~~~~~~~~~~~~

The feedthrough inputs have the narrowest window of the grade. With ``ft_in`` at 775 ps and
-10 ps, a strip register clocked at the mean leaves about 160 ps of path at SS for setup and
asks for about 45 ps at FF for hold, and a buffer is about 2.5 times slower at SS than at FF.
The strip's registers must therefore be clocked at the partition's mean arrival at every corner,
with delay that scales as the rest of the tree does. The clock tree stage draws their branch
from the floorplan: from the root buffer through two repeaters east of the SRAM column and one
in each pair channel to the strip's clock gate at the strip's middle, which drives 16 leaf
buffers of 32 registers each inside the strip. The strip then stands within 5 ps of the mean at
SS, TT and FF (run record *Feedthrough strip clock branch*).

Threshold voltages
~~~~~~~~~~~~~~~~~~

Synthesis maps to RVT and LVT, with no limit on LVT. SLVT is not in the layout's libraries, so
no stage can place an SLVT cell, and the SLVT share is 0% at every stage. The grade's flat timing
run reports 0.0% SLVT and 17.7% LVT over both levels. If SLVT is ever needed, it goes first to the adder's
second stage and then to the result-to-operand loop, and it must stay below 25% of the cells.

Sizes and outline
~~~~~~~~~~~~~~~~~

.. table:: Synthesized partition

   ====================  ====================  ====================
   item                  release 1.2, 850 MHz  1 GHz grade
   ====================  ====================  ====================
   cells                 36,708                37,370
   flip-flops                                  8,308
   LVT cells             3,938 (10.7%)         6,551 (17.5%)
   standard-cell area    5,218.4 um^2          5,283.4 um^2
   SRAM area             5,617.9 um^2          5,617.9 um^2
   ====================  ====================  ====================

The outline follows the rule of section Partition outline, 52% starting utilization at about
1.5 to 1, with one addition. The 850 MHz outline is kept while the netlist's cell area exceeds
that of the 850 MHz netlist by less than 0.5% of the 850 MHz core (178.686 x 116.640 um,
20,842 um^2). The grade's netlist is 65.0 um^2 larger, 0.31% of that core, so the die stays
180.846 x 118.800 um (21,485 um^2, 432 rows of 3,309 sites) and the partition starts at 52.3%.
The floorplan script applies the rule from the settings ``kept_cell_area``, ``kept_rows``,
``kept_sites`` and ``kept_growth_bound`` and records it in the build's ``outline.txt``. The
top's outline is unchanged at 423.792 x 517.590 um.


Status
------

Releases 1.2 and 1.3 are the commits tagged ``v1.2`` and ``v1.3``, and each is rebuilt in a clean
checkout of its own. Release 1.3 is the signed-off product at 850 MHz. Its partition is that of
release 1.2 with the 18 flip-flops and 109 gates of the gate window placed in sites that held
only filler and decap cells. No other cell moved, and the pins, the outline and the top's own
layout are those of release 1.2 (run record *Gate window ECO*).

Release 2.0, the commit tagged ``v2.0``, is the 1 GHz grade (section 1 GHz grade), signed off in
one ``make signoff SIGNOFF_FLAGS=--release`` of a clean checkout of commit a2db348: SIGNOFF PASS at
``arp_beam_1g`` and ``arp_top_1g``, flat timing at 1.000 ns met in both modes (+11.7 ps setup at
SS, +11.0 ps hold at FF) with no boundary path more than 50 ps worse than at partition level,
and the project's own checks passed (run record *Release 2.0 sign-off*). Release 1.3 stays
available at 850 MHz.

Both levels of release 1.3 were built to GDS at full size and passed the whole sign-off command
in both modes, in one ``make signoff`` of commit a8cdcdf from a clean checkout, with the release
bars on. The partition passed with +46.1 ps setup slack at SS, +8.0 ps hold slack at FF, 0.61%
static drop on VDD and 0.51% on VSS, and 40.6 mW at the workload. The top passed with +85.5 ps
setup slack, +6.2 ps hold slack, 0.95% and 1.05% static drop and 337.4 mW for the whole block.
Flat timing across both levels met setup (+54.0 ps at SS) and hold (+5.0 ps at FF) in functional
mode, with 66.9 ps of skew over both levels, and no boundary path was more than 50 ps worse than
at partition level (37.1 ps at most). Release 1.2's two levels passed in the same run. These
runs are recorded in *Runs*. The partition's global routing still ends with a few edges over
capacity, as section Tracks over the SRAMs describes.
