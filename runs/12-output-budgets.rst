Output budgets from the mean clock arrival
==========================================

The flat run of commit 00d478a found one boundary pin more than 50 ps worse than at partition
level: the hold of ``u_beam4`` ``mom_last`` at SS, 127.4 ps flat against 177.9 ps alone. Run
record *East SRAM facing the datapath* traced 36.1 ps of the 50.4 ps to the reference register
of the output budget, which hung on the same clock branch as ``mom_last``'s register down to
the fourth level of the tree.

Cause
-----

The partition's SDC gives every port budget against the register whose clock arrival lies
nearest the mean, with ``-reference_pin``. For an output, the timer then takes the clock
reconvergence credit of every branch that this register shares with the port's own register.
The register that captures the output stands in the top, on a branch of its own, and has no such
credit, so the partition alone was optimistic by as much credit as the tree happened to give.
Which register is nearest the mean, and where it hangs, changes with every layout.

Fix
---

In a session of one corner (the sign-off's timing, flat timing and the timing views), the
outputs are now timed against the ideal clock with the mean arrival taken off the budget as a
number, so no credit is counted (commit 765451f). The layout's sessions hold two corners, where
the mean is not one number, and keep the register, so the layout does not change.

Inputs keep the reference register, and with it the same kind of credit between that register
and the port's capturing one. The worst input in the flat run of commit 00d478a was 33.0 ps
worse than alone (``u_beam0`` ``ft_in[1]`` hold at SS). They were left as they are, and the
flat comparison of every run still covers them.

A flat run on the layout of commit 00d478a with the new SDC, before the change was committed:

=====================================================  ==================  ===============
figure                                                 register reference  mean as number
=====================================================  ==================  ===============
boundary slacks over 50 ps worse, func SS              1 of 6,682          0 of 6,682
boundary slacks over 50 ps worse, func FF              0 of 6,682          0 of 6,682
``u_beam4`` ``mom_last`` hold at SS, alone             177.9               164.7
``u_beam4`` ``mom_last`` hold at SS, flat              127.4               127.4
change of the partition's output slacks alone, SS      n/a                 -10.4 to +13.2
change of the partition's output slacks alone, FF      n/a                 -5.1 to +6.7
worst output hold alone, FF                            26.7                28.8
=====================================================  ==================  ===============

Rebuild
-------

``make signoff-top-build THREADS=8`` of commit 765451f from an empty build folder gave the same
DEF at every stage of both levels as run record *East SRAM facing the datapath* (6_place to
9_final), the same synthesized netlists and the same partition views (SHA-256, first 12 digits:
``arp_beam.lef`` 661981789f08, ``arp_beam_ss.lib`` d4043b14b684, ``arp_beam_tt.lib``
622ec019faa5, ``arp_beam_ff.lib`` 889f2a27fbef). The views come from sessions of one corner and
hold no output budget, so they do not change either. The build of the whole sign-off below ran
at the default four threads and gave the same files again.

Sign-off
--------

One ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=8`` of commit 765451f was run from a
clean checkout, as a new user would start it, with the release bars on. It ended with exit
status 0 after 66 minutes::

    SIGNOFF PASS arp_beam: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS arp_top: 31 passed; not applicable: frozen, antenna, faults
    flat timing func ss: setup 54.0 ps, tns 0.0 ps, hold 32.3 ps, skew 65.2 ps, 0 of 6682 boundary slacks over 50 ps worse

The record check of both levels passed against the rows of ``runs/signoff.csv`` from commit
00d478a, since the layout is the same. The project's own checks passed in the same run: scan
shift through all eight chains at both levels, the four-state reset check, SLVT 0% of 403,173
cells, and skew across both levels of 67.0 ps at SS and 39.6 ps at FF. The run changed only
``runs/flat-timing.rst``, which was committed from it and later replaced by the second run's
below, with the same figures.

=====================================  ============================  ============================
figure                                 arp_beam                      arp_top
=====================================  ============================  ============================
verdict                                SIGNOFF PASS, 29 checks       SIGNOFF PASS, 31 checks
setup slack, SS                        +46.6 ps                      +85.5 ps
hold slack, FF                         +8.0 ps                       +6.2 ps
static IR drop, VDD and VSS            0.61%, 0.51%                  0.95%, 1.05%
power at the workload                  40.6 mW                       337.2 mW
mutants caught, all and control        93%, 95%                      100%, 90%
DRC, judged rules                      0                             0
=====================================  ============================  ============================

Flat timing, from ``runs/flat-timing.rst``:

=====  ======  =======  =====  =========================
mode   corner  setup    hold   boundary over 50 ps worse
=====  ======  =======  =====  =========================
func   SS      +54.0    +32.3  0 of 6,682
func   FF      +313.1   +5.2   0 of 6,682
shift  SS      +1135.5  +32.3  0 of 6,736
shift  FF      +1157.3  +5.0   0 of 6,736
=====  ======  =======  =====  =========================

The flat figures are those of commit 00d478a, as the flat run reads the layout and the top's
constraints, which did not change. Only the partition-level side of the comparison moved. The
worst difference is now 37.2 ps (``u_beam4`` ``mom_last`` hold at SS, 50.4 ps before), and the
worst input's is 33.0 ps as before (``u_beam0`` ``ft_in[1]`` hold at SS).

``make handoff`` on the same build then passed 16 checks of the partition's views and 14 of the
top's, with the top's slow model within 1.6 ps of flat timing at every port but ``rst_n``. Not
run: a second whole sign-off of the commit.

Hand-off constraints
--------------------

The hand-off's SDC files are written in a session of one corner, the slow one, so the change of
commit 765451f wrote the partition's output budgets there as numbers that hold the slow corner's
mean arrival (314.6 ps, for example ``set_output_delay -354.637 -min`` on ``ft_out[0]`` in place
of -40 ps against the register). Read at the fast corner, whose mean arrival is about 135 ps
earlier, every output hold would have been checked against an arrival about 135 ps too late.
The hand-off check did not see it. Commit 8dbc14b makes the writer ask for the register form,
as the layout does, and commit 3b84766 adds a check that fails any port delay without a
reference pin: it failed 1,318 port delays in each of the three files written before the fix,
and passed on the files written after it. The sign-off's own sessions are unchanged by either.

A second ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=8`` from a clean checkout, of
commit 3b84766, which holds both, ended with exit status 0 after 63 minutes:
SIGNOFF PASS at ``arp_beam`` (29 checks) and ``arp_top`` (31 checks) with every figure as in the
table above, the same DEF at 6_place and 9_final of both levels and the same partition views, the
same flat figures with 0 boundary slacks over 50 ps worse, and the project's checks passed.
``make handoff`` on that build passed 16 checks of the partition's views and 14 of the top's,
the new SDC check among them. ``runs/flat-timing.rst`` is that run's excerpt.

The verdicts and checks of that run, from its console::

    SIGNOFF PASS arp_beam: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    passed: lock, placement, size, structure, grid, design, crossings, macros, lvs, equiv,
      bench, rtl, routing, coverage, parasitics, electrical, corners, slack, power, drc,
      gatesim, ir, mutants, exceptions, clocks, constrained, sdc, goals, record
    SIGNOFF PASS arp_top: 31 passed; not applicable: frozen, antenna, faults
    passed: lock, rebuilt, size, placement, structure, design, parasitics, electrical, slack,
      corners, equiv, crossings, grid, coverage, rtl, constrained, exceptions, clocks, sdc,
      bench, macros, power, gatesim, routing, lvs, ir, mutants, drc, levels, goals, record

Overflow
--------

The three gcell edges over capacity at the start of detailed routing are left as they were. Read
from the first global route on the clock tree stage (``make groute-beam``), six of the seven lie
in the last two gcells over ``u_sram3`` at its east edge (x 99.2 to 100.3 um), where M6 is the
only horizontal layer and the edge holds 6 tracks after the router's reserve. At y 26.2 um, three
of the seven nets are bus bits on their way to the port buffers at the column's east edge, and
four join register-file read multiplexers in the south band under the east pair (x 67 to 99 um,
y 8 to 14 um) with datapath cells east of the column at y 25 to 32 um. One trial moved the bus's
port buffers 6 um further east, to clear the column's edge: 6 edges, hold on global routes
-3.8 ps against +1.2 ps, and the edges moved north along the same two gcells. It was not taken.

The share of the bus sets how little is left. Its 512 bits enter at every second M6 track from
y 24.6 to 94.8 um and run straight over the whole column, so of the 6 tracks that a gcell edge
over an SRAM holds after the reserve, about 4.5 carry the bus and about 1.5 are left for every
other net that crosses ``u_sram3`` in those rows. A smaller reserve over the SRAMs alone would
clear the count, and could be argued for, since the bus wires run straight with no via over the
column. It was not tried, because it would change the count and not a single wire.
