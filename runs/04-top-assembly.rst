Top assembly
============

The top was built at commit 6f1d806 around the partition's views (LEF, and Liberty at SS, TT
and FF, each written in a session with that corner alone and without the clock driver). The die
follows the partition: two partitions of 180.846 um and a 50.004 um spine between 6.048 um
strips give 423.792 um, and four partitions of 118.800 um with three 10.032 um channels and the
end strips give 517.590 um. The plan's 394 x 486 um assumed a partition of 166 x 111 um.

=============================  ===========  =====  ========
stage                          WNS (SS)     TNS    hold
=============================  ===========  =====  ========
placed, ideal clocks           -895.6       -5091  -262.8
after clock tree               +35.4        0      +9.9
routed                         +37.8        n/a    +3.8
final, extracted               +46.5        0      +12.9
=============================  ===========  =====  ========

Every failing placed endpoint was a long scan hop (``u_beam3`` to ``u_beam4``, ``u_beam7`` to
``scan_out``) that the tree stage repairs, and the placed hold figure counts the top's registers
at the partition's insertion delay against port delays that still count from edge 0. Placement
WNS moved between -124 and -896 ps over identical runs, so global placement of the top is not
repeatable. Global routing ended with no overflow and detailed routing with no violations.

Placing the top's cells in four bands beside the partition pairs, with each pair's pin
registers in its band, took the final setup from +57 to +109 ps on an earlier partition build.
Sign-off then measured 807 ps of clock latency at SS, 46.8 ps of skew, 33.7 ps of port skew and
26 ps of clock slew at the top. The top's own logic has 14,304 cells with the partition's slow
view.

The feed points are a 32.4 um bump array, VDD and VSS in a checkerboard under 16 um pads, fed on
the M9 straps: 208 points for each net, written by the grid stage as the top's sign-off power
sources.
