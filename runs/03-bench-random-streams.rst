Bench runs with gaps and backpressure in the sign-off build
===========================================================

The first sign-off bench run at both levels passed the workload and contiguous runs and failed
the other nine, each at the watchdog::

    ERROR cycle 4147: watchdog: no transfer for 4096 cycles, 1 of 11 beats sent, 0 of 4 received
    stalls: 0 cycles m_axis valid and not ready, 25 cycles s_axis valid and not ready

The same runs passed in the project's own simulator and in a plain build of the sign-off
simulator. A debug print showed the sink's random stream at zero, so that its stall pattern
never ended, and the source likewise idle for good. The random streams were module variables
advanced through functions with ``inout`` arguments, and the sign-off build (random initial
values, split functions) left them at zero. The failures moved with unrelated debug prints,
which points at the build rather than at the design.

The streams were moved into one array advanced by the functions themselves (commit 7eb6ae1).
All eleven runs then passed at both levels, with ``FIGURE gate_pulse_cycles 64``. No RTL was
changed for this.
