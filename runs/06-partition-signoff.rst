Whole sign-off of the partition
===============================

Two whole runs of ``signoff run signoff/arp_beam.toml`` were made, both modes and all corners.

The first (``beam_full``, layout of commit 2b0f10c) failed four checks::

    FAIL  structure    fail unread_input: smp_user[6], smp_user[7]
    FAIL  sdc          fail input_delay/shift: scan_in[0] ... [0.02, 4] ns (min at most 0.01)
    FAIL  ir           fail drop/VDD: 1.5773 % (at most 0.75), 11 mV at clkbuf_leaf_53
    FAIL  gatesim      top_merge.sv:140: Assertion failed ... merge buffer at position 1 written while full

The reserved TUSER bits were listed as allowed unread inputs, and the sign-off port entry was
brought to the constraints' 20 ps minimum. The drop came from a grid fed over only five M6 pin
shapes a net, 12 um apart for the SRAM column's sake, with long one-sided M5 runs in the bands,
at the ends of the SRAM channels and at the datapath's west edge. The grid now has M5 straps at
2.7 um and M6 straps and pins every 4 um outside the SRAM column, while the straps over the
SRAMs stay 12 um apart (commit 47b734a). The gate-level failures were RTL assertions in the
top's merge and credit logic that fired from random and all-ones starts before the reset had
reached them. They now start only after a reset of twelve cycles or more (commit 1fb3acc),
which synthesis removes with the assertions.

The second (``beam_final``, layout of commit 0d8ff61's files, budgets v2) passed every check
but ``record``, which needs a row in ``runs/signoff.csv`` that a run with ``--record`` writes::

    28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

==================================  ===========  ============
figure                              beam_full    beam_final
==================================  ===========  ============
setup slack, SS                     +53.9 ps     +3.2 ps
hold slack, FF                      +8.2 ps      +6.9 ps
clock skew                          41.2 ps      50.7 ps
clock latency, SS                   317 ps       314 ps
static drop (VDD)                   1.58%        0.52%
power at the workload               39.5 mW      39.5 mW
utilization                         60.2%        60.1%
router violations                   0            0
lines / branches covered            n/a          100% / 99.4%
mutants caught (all / control)      n/a          93% / 95%
==================================  ===========  ============

The setup margin fell with budgets v2, whose later ``ft_in`` arrival leaves the feedthrough
strip's flop chains, padded with hold buffers, as the worst paths. Their slack moved by 20 to
27 ps between layouts that differ only in the grid, so the +3.2 ps margin is fragile. DRC ran
on a sample of 46 of the die's 228 windows, as the sign-off command draws them.
