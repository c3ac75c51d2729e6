First synthesis and the multiplier count
========================================

The partition was synthesized at full size from commit 0d4460c's flow with the full RTL, with
``MULTIPLIERS`` at its planned value of 4, on the SS libraries with RVT and LVT cells.

============================  ============  ==============================
figure                        planned       measured
============================  ============  ==============================
cells of ``arp_beam``         27,000        36,645
flip-flops                    about 6,000   8,290
SRAMs                         4             4
RVT / LVT / SLVT share        SLVT <= 25%   89.2% / 10.8% / 0%
cells of the top's own logic  12,000        14,304
============================  ============  ==============================

The engine alone (sequencer, register file, multiply-accumulate and reciprocal square root)
synthesized to 26,612 cells at 4 multipliers, 31,255 at 5 and 36,626 at 6, in scratch runs of
the engine with a 300 ps port budget. Every larger multiplier count moves the partition further
from the planned 27,000 cells, so ``MULTIPLIERS`` stays at 4. The schedule at 4 has a length of
107 cycles from state read to write-back (bound 128), two contexts, 127 registers in the
register file and read multiplexers of at most 15 inputs.

The excess over the plan comes from the register file (3,048 flops for two contexts, with a
copy of a value for each operand port that reads it, which keeps every read multiplexer within
16 inputs) and from an inverter beside most flops, because every flop maps to DFFHQN, whose
only output is inverted. The sign-off size check allows 1.5 times the limits' 54,000 cells, so
the size passes. Not done: a trial that writes the state words straight into the channel
registers, which would save about 1,100 cells in ``beam_state``.
