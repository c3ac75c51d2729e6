# Primrose-ARP

Primrose-ARP is the adaptive range filter of one polarization of a phased-array weather radar
processor, taken from RTL to GDS in the ASAP7 kit at 850 MHz. Eight copies of one hardened
partition, `arp_beam`, each filtering one receive beam, stand four on each side of a spine, the
top level `arp_top`. A partition keeps a 4 x 4 Hermitian range covariance of every gate in four
256 x 128 SRAMs, factors it by Cholesky with reciprocal square roots in a 24-bit float, whitens
the sample and the steering vector, and forms the minimum-variance output and its lag-0 and
lag-1 moments. The top broadcasts one 128-bit AXI4-Stream of samples down the spine, merges the
moments onto another, and carries the beamformer's 512-bit feedthrough bus.

![arp_beam, routed](doc/images/arp_beam.png)

The routed partition above has its SRAM column (two facing pairs) west of the datapath; the
assembled top with its eight partitions and the spine is in [doc/images/arp_top.png](doc/images/arp_top.png).

The specification, the interface, the integration notes and the design review table are in
[doc/](doc/index.rst). The runs that decided something are recorded in [runs/](runs/index.rst).

## Status

The design is at RTL freeze from commit 1fb3acc: every later change is to constraints, layout
scripts, tests or documents. Both levels were built from RTL to GDS at full size (eight
partitions, 32 SRAMs) and run through the whole sign-off command in both modes. The figures
below come from the layout of commit 0d8ff61's files (the partition's grid of 47b734a and its
budgets v2 of b82c09b), from the sign-off runs `beam_final` and `top_final` and from the flat
run of that layout, unless a row names another run. It is not signed off: the open items are
listed in [signoff/pending](signoff/pending) with their figures, and in the integration notes.

| level | run | result |
|---|---|---|
| `arp_beam` | `beam_final`, whole, both modes, all corners | 28 checks passed; `record` failed because `runs/signoff.csv` had no row yet. Run `beam_record` (placement, size, bench, slack, routing, power and IR on the same layout, all passed) then wrote the row with `--record`; no whole run has been made since |
| `arp_top` | `top_final`, whole, both modes, all corners | 24 checks passed, including timing, gate-level simulation, power, IR, routing and LVS; `equiv` and `rtl` failed on `u_beam0`'s scan inputs, which the top's own chains now drive (the functional comparison holds them since, and `equiv` then passed in run `top_equiv`); DRC, mutants, `levels` and `record` had not finished when this state was landed |
| both | `make flat-top` | setup and hold met in both modes, no boundary path more than 50 ps worse |
| both | `make checks` | four-state reset check on RTL and netlist, scan shift through all 16 chain sets (the top's chains of 9,102 to 9,111 flops), SLVT 0%, skew 67.7 ps: all pass |
| both | `make ci` in a clean clone with an empty HOME | passed in 28 minutes at commit 3eff402 |

The top's mutants passed in the CI run (`ci_top`, 944 s) and in an earlier run of the same RTL.

## Targets and measured results

| target | limit | measured | measured by |
|---|---|---|---|
| clock | 850 MHz (1.176 ns) at SS 0.63 V 100 C, 5% OCV, hold at FF, uncertainty 35 / 8 ps | partition setup +3.2 ps, hold +6.9 ps; top setup +51.5 ps, hold +10.9 ps | sign-off slack, runs `beam_final`, `top_final` |
| flat timing across both levels | every path met, in both modes | func: setup +40.3 ps (SS), hold +3.1 ps (FF); shift: +1136.1 ps, +3.5 ps | `make flat-top` on the final layout |
| scan shift mode | 100 MHz, `scan_en` at 1 | met at both levels (sign-off, both modes) | sign-off slack |
| port budgets | 530 ps on `s_axis`, 470 ps on `m_axis`, 650 ps on `ft_in`, 590 ps on `ft_out` | constrained as stated; top setup met | sign-off sdc and slack, `top_final` |
| feedthrough | within three cycles edge to edge | two register stages (ft_out two cycles after ft_in), checked every cycle of every bench run | bench |
| boundary paths, flat against partition | no path more than 50 ps worse | 0 of 21,136 in each mode and corner (budgets v2) | `make flat-top` |
| skew across both levels | at most 100 ps | 64.8 ps at SS, 50.3 ps at FF over 69,284 clock pins | `make flat-top`, `make check-skew` |
| SLVT share | at most 25% of cells | 0% (LVT 9.2%) | `make flat-top`, `make check-slvt` |
| static IR drop | 2.5% per rail: 0.75% partition, 1.75% top | partition 0.52% VDD, 0.35% VSS; top 0.71% VDD, 0.69% VSS (estimates: the SRAMs are taken at 2 mW each) | sign-off ir |
| state read to write-back | within 128 cycles | 107 cycles (schedule), asserted in the RTL | schedule generator, bench |
| gate-pulse rate | one per 64 cycles per partition | `FIGURE gate_pulse_cycles 64` | bench, workload run |
| partition shape | about 1.5:1, short edge to the spine, 52% at the start | core 178.69 x 116.64 um (1.53:1), 52% at the floorplan, 60.1% after routing | floorplan check, sign-off placement |
| partition layers | M1 to M6 | M1 to M6 | sign-off routing, floorplan check |
| top layers, channels | M1 to M7, M8 and M9 for power; channels at most 12 um | as stated; channels 10.03 um | sign-off routing, top floorplan check |
| sizes | about 27,000 cells a partition and 12,000 in the top, 32 SRAMs | 36,645 a partition (limit 54,000 x 1.5), 14,304 in the top (limit 24,000 x 1.5), 32 SRAMs | synthesis, sign-off size |
| clutter-to-noise range | stated in the specification | 0 to 40 dB with delta at 20 noise powers over (1 - lambda) | `python3 model/accuracy.py` |
| partition die | from 52% at the start | 180.846 x 118.800 um, 21,484.5 um2 | floorplan |
| top die | from the partitions | 423.792 x 517.590 um, 219,350.5 um2 | floorplan |


## Building and testing

The tools are listed in [tools/README.rst](tools/README.rst), with their versions and the step
each one runs. The project also needs the installed sign-off command `signoff`, which judges
every level, and the ASAP7 platform under `$FLOW_HOME`. Every result is rebuilt by make from
the committed files.

| command | what it does |
|---|---|
| `make ci` | the test command: model, schedule and float-unit tests, the bench with mutants at both levels, the partition through placement with its equivalence proof and floorplan check, early sign-off runs of both levels, and the four-state reset check |
| `make final-beam gds-beam views-beam` | the partition from RTL to GDS and its views for the top |
| `make final-top gds-top` | the top with the eight partitions |
| `make flat-top` | flat timing across both levels, with each instance's boundary compared with the partition alone |
| `make signoff` | everything above from a clean checkout, then `signoff run` at both levels and the project's own checks |
| `make checks` | the project's own checks: four-state reset, scan shift through every chain, SLVT share, skew across both levels |

`build/` holds every generated file. It is never committed; a link to a cache folder keeps it
between sessions.
