Partition placement, clock tree and routing
===========================================

The outline follows from the first netlist: 5,217 um2 of standard cells and 5,618 um2 of SRAMs
at 52% give a core of 20,837 um2, which at 1.5:1 is 437 rows. Five rows less put the SRAM column
on its 2.16 um placement grid, 0.12 um off centre, so the core is 178.69 x 116.64 um and the
die 180.846 x 118.800 um. The bands above and below the SRAMs are 16.2 and 16.4 um, wider than
the plan's 13 um because the netlist is larger than planned.

Four full runs from synthesis to routing were made as the scripts changed. The last, at commit
2652087, gave:

=========================  =========  ======  ========  =============================
stage                      WNS (SS)   TNS     hold      other
=========================  =========  ======  ========  =============================
placed, ideal clock        0.0        0       -3.1      58% utilization
after clock tree, repair   +33.4      0       +8.4
final, extracted           +40.7      0       +8.2      12,555 um2, 60%, 0 DRC markers
=========================  =========  ======  ========  =============================

The placed WNS lay between 0.0 and +16.3 ps over the four runs, so placement met the period
but with no margin. The worst placed path ran from ``u_engine.u_cmac.multiplier[0].u_mul.y[22]``
into ``adder_unit[0].u_add.stage1_small[6]``, the multiplier's result feeding the adder's
operand directly as the plan intends. After the tree the worst paths are
``u_cmac.multiplier[3].u_mul.stage1_product[31]`` and ``ft_in`` into the feedthrough flops,
+41 to +45 ps.

Global routing ended with 1,165 gcell edges over their adjusted capacity, 834 of them over the
east SRAM pair, with the tightest spot at 114% in that pair's channel. Detailed routing
converged to 0 violations in five iterations. The port buffers that the sign-off port check
needs (about 1,300) roughly doubled the overflow over the east pair, so the margin over the
SRAM column is thin. The floorplan check counts 706 nets crossing the east pair against 952
usable M6 tracks.

The clock tree bounds the register clock slew at 40 ps, after a routed tree came within 2 ps of
the sign-off limit of 60 ps. Sign-off then measured 41.2 ps of skew, 30.1 ps of port skew,
50.3 ps of clock slew and a latency of 317 ps at SS, 225 ps at TT and 172 ps at FF.
