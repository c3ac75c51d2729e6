# Primrose-ARP

Primrose-ARP is the adaptive range filter of one polarization of a phased-array weather radar
processor, taken from RTL to GDS in the ASAP7 kit at 850 MHz. Eight copies of one hardened
partition, `arp_beam`, each filtering one receive beam, stand four on each side of a spine, the
top level `arp_top`. A partition keeps a 4 x 4 Hermitian range covariance of every gate in four
256 x 128 SRAMs, factors it by Cholesky with reciprocal square roots in a 24-bit float, whitens
the sample and the steering vector, and forms the minimum-variance output and its lag-0 and
lag-1 moments. The top broadcasts one 128-bit AXI4-Stream of samples down the spine, merges the
moments onto another, and carries the beamformer's 512-bit feedthrough bus.

<img src="doc/images/arp_top.png" alt="arp_top, routed" width="360">

The routed top above shows each partition's SRAM column (blue, with its two channels), its
feedthrough strip on the outer edge (orange) and its cells (grey), and the spine's own cells
(green). The partition alone is in [doc/images/arp_beam.png](doc/images/arp_beam.png). The
specification, the interface, the integration notes and the design review table are in
[doc/](doc/index.rst), and the runs that decided something are recorded in [runs/](runs/index.rst).

## Targets and measured results

Every figure comes from one `make signoff SIGNOFF_FLAGS=--release` of commit 3b84766 from a
clean checkout: the whole sign-off runs `arp_beam` and `arp_top`, and `make flat-top` and
`make checks` in the same build. Figures that rest on the SRAM's typical-only view are
estimates.

| target | limit | measured | measured by |
|---|---|---|---|
| clock | 850 MHz (1.176 ns) at SS 0.63 V 100 C, 5% OCV, hold at FF, uncertainty 35 / 8 ps | partition setup +46.6 ps, hold +8.0 ps; top setup +85.5 ps, hold +6.2 ps | sign-off slack, runs `arp_beam`, `arp_top` |
| flat timing across both levels | every path met, in both modes | func: setup +54.0 ps (SS), hold +5.2 ps (FF); shift: +1135.5 ps, +5.0 ps | `make flat-top`, [runs/flat-timing.rst](runs/flat-timing.rst) |
| scan shift mode | 100 MHz, `scan_en` at 1 | met at both levels; eight chains of 9,102 and 9,111 flops shifted in simulation | sign-off slack, `make check-scan-top` |
| port budgets | 530 ps on `s_axis`, 470 ps on `m_axis`, 650 ps on `ft_in`, 590 ps on `ft_out` | constrained as stated; top setup met | sign-off sdc and slack |
| feedthrough | within three cycles edge to edge | two register stages (ft_out two cycles after ft_in), checked every cycle of every bench run | bench |
| boundary paths, flat against partition | no path more than 50 ps worse, in any instance | met: 0 in every mode and corner (6,682 compared pins in functional mode, 6,736 in shift); worst 37.2 ps, `u_beam4` `mom_last` hold at SS | `make flat-top` |
| skew across both levels | at most 100 ps | 67.0 ps at SS, 39.6 ps at FF over 69,284 clock pins, SRAMs included | `make check-skew` |
| SLVT share | at most 25% of cells | 0% of 403,173 cells (LVT 7.6%) | `make check-slvt` |
| static IR drop | 2.5% per rail: 0.75% partition, 1.75% top | partition 0.61% VDD, 0.51% VSS; top 0.95% VDD, 1.05% VSS (estimates: the SRAMs are taken at 2 mW each) | sign-off ir |
| state read to write-back | within 128 cycles | 107 cycles (schedule), asserted in the RTL | schedule generator, bench |
| gate-pulse rate | one per 64 cycles per partition | `FIGURE gate_pulse_cycles 64` | bench, workload run |
| partition shape | about 1.5:1, short edge to the spine, 52% at the start | core 178.69 x 116.64 um (1.53:1), 52% at the floorplan, 60.5% after routing | floorplan check, sign-off placement |
| partition layers | M1 to M6 | M1 to M6 | sign-off routing, floorplan check |
| top layers, channels | M1 to M7, M8 and M9 for power; channels at most 12 um | as stated; channels 10.03 um | sign-off routing, top floorplan check |
| sizes | about 27,000 cells a partition and 12,000 in the top, 32 SRAMs | 36,708 a partition at synthesis (limit 54,000 x 1.5), 14,311 in the top (limit 24,000 x 1.5), 32 SRAMs | synthesis, sign-off size |
| die areas | partition 21,485 um2, top 219,351 um2 at most | 180.846 x 118.800 um (21,484.5 um2); 423.792 x 517.590 um (219,350.5 um2) | sign-off goals |
| power | at the workload | partition 40.6 mW; top 337.2 mW for the whole block (estimates) | sign-off power |
| clutter-to-noise range | stated in the specification | 0 to 40 dB with delta at 20 noise powers over (1 - lambda) | `python3 model/accuracy.py` |

## Status

Both levels have SIGNOFF PASS from one `make signoff SIGNOFF_FLAGS=--release` of commit 3b84766
from a clean checkout, the partition on 29 checks and the top on 31, `levels` and `record` among
them. In the same run the project's own checks (scan shift through every chain, the four-state
reset check, the SLVT share and the skew across both levels) passed, flat timing met setup and
hold in both modes with no boundary path more than 50 ps worse than at partition level, and
`make signoff` ended with exit status 0. The layout is that of commit 00d478a, whose
`--record` run wrote `runs/signoff.csv`. Commit 765451f changed only how the partition's output
budgets are timed in sessions of one corner, and commits 8dbc14b and 3b84766 kept the hand-off's
SDC files in the register form and check it. Builds of both commits gave the same DEF at every
stage of both levels and the same partition views, and the same sign-off figures.

**Release 1.2** is the commit tagged `v1.2`. Its layout, constraint and sign-off files are those
of commit 3b84766, and every figure in the table comes from the run above. `make handoff` built
and checked every hand-off view from the same build (16 checks of the partition's views, 14 of the top's).

Closed:

- Setup and hold at every corner in both modes, at both levels and flat across them, with no
  boundary path more than 50 ps worse flat than at partition level.
- DRC (no rule beyond those that stock blocks break) and LVS at both levels.
- Equivalence and the RTL comparison at both levels, the bench with coverage and mutants.
- Static IR drop at both levels.
- Two builds of one commit give the same DEF at every stage of both levels.
- The scan chains run along the floorplan, and every chain shifts in simulation.
- The hand-off views (`make handoff`), each checked once against the layout.
- CI (`.ci/run`) passed in 16 minutes at commit cceac74, from a clean clone with an empty home
  folder and partly beside a sign-off run, within its 20-minute aim.

Open, with their figures (see [signoff/pending](signoff/pending), [tb/README.rst](tb/README.rst)
and the run records):

- Global routing of the partition does not reach zero overflow: 7 gcell edges over capacity at
  the first global route and 3 where detailed routing starts (304 and 363 before the east SRAM
  was turned to face the datapath), each over by one track. Detailed routing converges to no
  violations.
- Hold margins are thin: +6.2 ps at the top's sign-off, +8.0 ps at the partition's, +5.2 ps in
  the flat run at FF (`ft_in` into `u_beam0`'s strip).
- Five mutant survivors that no port sequence reaches, listed with their reasons in the
  testbench notes.
- Power and IR figures rest on the SRAMs at 2 mW each with typical-only views, so they are
  estimates.
- The partition's input budgets still count from a reference register and take the clock
  reconvergence credit that it shares with the capturing register. The worst input is 33.0 ps
  worse flat than alone (run record *Output budgets from the mean clock arrival*).

## Building and testing

The tools are listed in [tools/README.rst](tools/README.rst), with their versions and the step
each one runs. The project also needs the installed sign-off command `signoff`, which judges
every level, and the ASAP7 platform under `$FLOW_HOME`. Every result is rebuilt by make from
the committed files, and two builds of one commit give the same layout at every stage.

| command | what it does |
|---|---|
| `make ci` | the test command: model, schedule and float-unit tests, the bench with coverage and mutants at both levels, the partition through placement with its equivalence proof and floorplan check, early sign-off runs of both levels, and the four-state reset check |
| `make final-beam gds-beam views-beam` | the partition from RTL to GDS and its views for the top |
| `make final-top gds-top` | the top with the eight partitions |
| `make signoff` | everything above from a clean checkout, then `signoff run` at both levels, `make flat-top` and `make checks`; `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv` |
| `make flat-top` | flat timing across both levels, with each instance's boundary compared with the partition alone, and the excerpt in `runs/flat-timing.rst` |
| `make checks` | the project's own checks: four-state reset, scan shift through every chain, SLVT share, skew across both levels |
| `make handoff` | the hand-off views of both levels (GDS, LEF, Liberty, netlists, SPEF, SDC) in `build/handoff`, with a manifest and a check of each view, after `make signoff` |
| `make image-beam image-overview` | the layout pictures |

`build/` holds every generated file. It is never committed; a link to a cache folder keeps it
between sessions.
