Whole sign-off of the top
=========================

``signoff run signoff/arp_top.toml`` (run ``top_final``) was made on the layout of commit
0d8ff61's files, with the partition's routed GDS and its views. Twenty-four checks passed,
among them slack in both modes at SS, TT and FF (setup +51.5 ps at SS, hold +10.9 ps at FF, the
worst setup paths being ``ft_in`` into ``u_beam0``), clocks, electrical, the sign-off's SDC
check of the port budgets, gate-level simulation from random and all-ones starts, power, the
static drop over the 208 feed points of each net (0.71% on VDD and 0.69% on VSS, against the
top's 1.75%), routing and LVS.

Two checks failed on the same cause::

    FAIL  equiv   fail macros: 8 of 5304 macro inputs differ from the synthesised netlist:
                  u_beam0/scan_in[0], u_beam0/scan_in[1], ... and 3 more

The layout inserts the top's own scan flops between ``scan_in[k]`` and ``u_beam0``'s chain k,
so in the layout those partition inputs come from the top's last chain flop, while synthesis
and the RTL connect them to the ports. Only shift mode reads them. The functional comparison
now holds them as it holds ``scan_en`` (commit 0d8ff61), and ``equiv`` then passed in run
``top_equiv``::

    PASS  equiv   6 of 6 items passed, 37 s
          note: compared only with scan_en = 0, u_beam0/scan_in* = 0

DRC of the 423.792 x 517.590 um die and the mutants had not finished 35 minutes after the other
checks, when this state was landed, so ``drc``, ``levels`` and ``record`` have no result from
this run. The mutants of the same RTL passed in the CI run ``ci_top`` (30 of 30 and 18 of 20
caught in an earlier draw).
