# Primrose-ARP

Primrose-ARP is the adaptive range filter of one polarization of a phased-array weather radar
processor, taken from RTL to GDS in the ASAP7 kit. Eight copies of one hardened partition,
`arp_beam`, each filtering one receive beam, stand four on each side of a spine, the top level
`arp_top`. A partition keeps a 4 x 4 Hermitian range covariance of every gate in four 256 x 128
SRAMs, factors it by Cholesky with reciprocal square roots in a 24-bit float, whitens the sample
and the steering vector, and forms the minimum-variance output and its lag-0 and lag-1 moments
over a window of reported gates that each beam's configuration sets. The top broadcasts one
128-bit AXI4-Stream of samples down the spine, merges the moments onto another, and carries the
beamformer's 512-bit feedthrough bus.

This checkout holds the **1 GHz grade**: release 1.3's function, implemented again from RTL at
1.000 ns, with its own limits (`signoff/arp_beam_1g.limits.toml`, `signoff/arp_top_1g.limits.toml`),
budgets and sign-off configurations (`arp_beam_1g`, `arp_top_1g`). It is at its first full pass
and RTL freeze, not signed off. **Release 1.3, at 850 MHz, stays the signed-off product** until
release 2.0 of the grade.

<img src="doc/images/arp_top.png" alt="arp_top of the 1 GHz grade, routed" width="360">

The routed top of the grade above shows each partition's SRAM column (blue, with its two
channels), its feedthrough strip on the outer edge (orange) and its cells (grey), and the spine's
own cells (green), drawn by `make image-overview` from the build of commit f3407e5. The
partition alone is in [doc/images/arp_beam.png](doc/images/arp_beam.png). The specification
(with the grade's section), the interface, the integration notes and the design review table
are in [doc/](doc/index.rst), and the runs that decided something are recorded in
[runs/](runs/index.rst).

## Releases

| release | clock | state | how to build it |
|---|---|---|---|
| 1.2 | 850 MHz | signed off (SIGNOFF PASS at both levels) | `git worktree add ../arp-1.2 v1.2`, then `make signoff` in that checkout |
| 1.3 | 850 MHz | signed off, the product: the gate window as an ECO on release 1.2's routed partition | `git worktree add ../arp-1.3 v1.3`, then `make signoff SIGNOFF_FLAGS=--release` in that checkout (it rebuilds release 1.2 and the ECO, 93 minutes on 15 cores) |
| 1 GHz grade | 1 GHz | first full pass, RTL frozen, not signed off | this checkout: `make signoff` |

Each release builds in a clean checkout of its own tag. Its README gives its figures: those of
release 1.3 come from one `make signoff SIGNOFF_FLAGS=--release` of commit a8cdcdf (SIGNOFF PASS
at all four levels, flat +54.0 ps setup at SS and +5.0 ps hold at FF). Both tags were built again
in worktrees of their own beside the grade's first pass, and their layouts came out DEF for DEF
as recorded: release 1.2's partition at `6_place` b9c77b621b2f and `9_final` ff7a3065c658 and its
top at `9_final` 91f54b47292f (`make final-beam gds-beam views-beam final-top`), and release 1.3's
`10_eco` 90a82a933a81 and `11_final` 34ca20d786f4 (`make eco-beam`). Their sign-off runs were not
repeated then.

## Targets and measured results of the 1 GHz grade

Every figure comes from one `make signoff SIGNOFF_FLAGS=--record` of commit f3407e5 (the
sign-off runs of both levels, flat timing and the project's own checks), unless the row says
otherwise. Figures that rest on the SRAM's typical-only view are estimates.

| target | limit | measured | measured by |
|---|---|---|---|
| clock | 1 GHz (1.000 ns) at SS 0.63 V 100 C, 5% OCV, hold at FF, uncertainty 35 / 8 ps | partition setup +36.8 ps, hold -28.0 ps at FF (`ft_in` into the strip, open); top setup +7.1 ps, hold +12.1 ps | sign-off slack, `arp_beam_1g`, `arp_top_1g` |
| flat timing across both levels | every path met, in both modes | func: setup +28.9 ps (SS), hold +0.7 ps (FF, `s_axis_tdata` into the top's skid register); shift: +957.3 ps, +1.1 ps | `make flat-top`, [runs/flat-timing.rst](runs/flat-timing.rst) |
| boundary paths, flat against partition | no path more than 50 ps worse, in any instance | 0 in every mode and corner (6,628 compared pins in functional mode, 6,736 in shift), against budgets v2 | `make flat-top` |
| scan shift mode | 100 MHz, `scan_en` at 1 | eight chains of 9,118 to 9,127 flops shifted in simulation; sign-off slack in shift as in func | `make checks`, sign-off slack |
| port budgets | 455 ps on `s_axis`, 400 ps on `m_axis`, 555 ps on `ft_in`, 505 ps on `ft_out` | constrained as stated | sign-off sdc and slack |
| feedthrough | within three cycles edge to edge | two register stages, checked every cycle of every bench run | bench |
| skew across both levels | at most 100 ps | 68.3 ps at SS, 43.2 ps at FF | `make checks` |
| SLVT share | at most 25% of cells | 0% (LVT 17.3% over both levels) | `make checks` |
| static IR drop | 2.5% per rail: 1.0% partition, 1.5% top | partition 0.75% VDD, 0.60% VSS; top 1.08% VDD, 1.19% VSS (estimates: the SRAMs are taken at 2 mW each) | sign-off ir |
| state read to write-back | within 128 cycles | 107 cycles (schedule), both float units at two cycles | schedule generator, bench |
| gate-pulse rate | one per 64 cycles per partition | `FIGURE gate_pulse_cycles 64` | bench, workload run |
| partition shape | about 1.5:1, short edge to the spine, 52% at the start | the 850 MHz outline kept by the grade's rule (netlist 0.31% of the core larger): core 178.69 x 116.64 um, 52.3% at the floorplan | floorplan stage, floorplan check |
| partition and top layers | M1 to M6; M1 to M7 with M8 and M9 for power, channels at most 12 um | as stated; channels 10.03 um | sign-off routing, floorplan checks |
| sizes | the sign-off's size check: the synthesized netlist has at most 1.5 times the planned cells (54,000 a partition, 24,000 in the top's own logic) | 37,370 cells a partition (bar 81,000), 14,282 in the top (bar 36,000), 32 SRAMs | synthesis, sign-off size |
| die areas | joins the grade's limits at RTL freeze | partition 180.846 x 118.800 um (21,485 um2); top 423.792 x 517.590 um | floorplan stages |
| power | at the workload | partition 46.0 mW; top 383.3 mW for the whole block (estimates) | sign-off power |

## Status

The grade has been through the whole flow and `signoff run` at both levels in both modes, with
flat timing across both levels at 1.000 ns (run record *First full pass of the 1 GHz grade*).
`arp_beam_1g` ended SIGNOFF FAIL with 27 checks passed and `slack` failed: hold on the
feedthrough inputs into the strip registers at the partition alone (the open item below).
`arp_top_1g` ended SIGNOFF FAIL with 29 checks passed and only `levels` failed, because it reads
the partition's verdict. Flat timing met setup and hold in both modes with no boundary path more
than 50 ps worse than alone, and the project's own checks passed. The grade is therefore not
signed off. The flat excerpt in `runs/flat-timing.rst` says "with uncommitted changes": those were
generated records and documents, while the RTL, constraints and layout scripts were the
commit's own.

**RTL freeze.** The RTL of this checkout is frozen for the grade: the first full pass's reports
call for no RTL change (no unit-stage or loop path fails at either level or flat, and the one
open timing item is a clock-tree and budget matter of the feedthrough strip). The frozen netlist
of the partition has 37,370 cells at synthesis, and by the outline rule it keeps the 850 MHz
outline of 180.846 x 118.800 um (21,485 um2) with a top of 423.792 x 517.590 um, which can join
the grade's limits. A later RTL change needs a reason from a report, a review or a failing test.
Coverage and mutants of the grade's design run in CI against the testbench of release 1.3.

Closed in the first pass:

- Setup at every corner in both modes at both levels and flat, with no boundary path more than
  50 ps worse flat than at partition level against the grade's budgets v2.
- DRC and LVS, equivalence, the RTL comparison, the bench with coverage and mutants, static IR
  drop and power, at both levels (every check of `arp_beam_1g` but `slack`, every check of
  `arp_top_1g` but `levels`).
- The scan chains run along the floorplan and every chain shifts in simulation; the four-state
  reset check passes on RTL and netlist; SLVT 0%; skew within 100 ps.
- CI (`.ci/run`) passed at commit acb45d5 in 753 s (12.5 minutes) from a clean clone with an
  empty home folder, beside rebuilds of the release tags, within its 20-minute aim. It runs the
  bench with coverage and mutants at both levels of the grade.

Open, with their figures (the pending list [tb/pending](tb/pending), the run records):

- The partition's own hold on the feedthrough inputs: -28.0 ps at FF (508 ends) and -15.1 ps
  at TT (370 ends) in both modes, so `slack` fails at `arp_beam_1g` and `levels` at `arp_top_1g`.
  The strip's clock branch runs round the SRAM column and is clocked 13 ps before the mean at SS
  and 54 ps after it at FF, which leaves too narrow a window between version 2's 775 ps maximum
  and -10 ps minimum; flat timing meets these ends. The fix belongs to the clock tree of the
  next pass (run record *First full pass of the 1 GHz grade*).
- Thin margins at the grade: top setup +7.1 ps at its sign-off, flat hold +0.7 ps at FF
  (`s_axis_tdata` into the top's skid register; the top's own layout session ends with no hold
  slack below +12.3 ps).
- Global routing of the partition starts with 3 gcell edges over capacity and detailed routing
  with 1, each over by one track, beside the south end of the feedthrough strip; detailed routing
  is clean.
- Mutant survivors of the grade's draws: 3 at the partition (28 of 30 and 19 of 20 caught): the
  adder's leading-zero bit, SRAM 1's write enable stuck at 1 and the sequencer's `next_row`
  reset term; 1 at the top (30 of 30 and 19 of 20): `gate[]`'s reset value stuck at 0. Each is a
  survivor of release 1.2's or 1.3's draws with its reason in the testbench notes. The adder's
  reason is proved by a SAT query and `gate[]`'s by `make proofs` (23 of 23 as expected on this
  checkout's RTL), and SRAM 1's write enable and `next_row` still rest on arguments from the RTL.
  SRAM 1's write enable stuck at 1 shows at the partition's ports when `scan_en` rises in
  functional operation, which the bench and the sign-off never do, and with `scan_en` at 0 its
  proof gave no answer in 55 minutes (run record *SRAM 1's write enable and the sequencer's row
  reset*).
- `make handoff` was not run on the grade, and the die-area goals are not yet in the grade's
  limits, which are locked.
- Power and IR rest on the SRAMs at 2 mW each with typical-only views, so they are estimates.

## Building and testing

The tools are listed in [tools/README.rst](tools/README.rst), with their versions and the step
each one runs. The project also needs the installed sign-off command `signoff`, which judges
every level, and the ASAP7 platform under `$FLOW_HOME`. Every result is rebuilt by make from
the committed files, and two builds of one commit give the same layout at every stage.

| command | what it does |
|---|---|
| `make ci` | the test command: model, schedule and float-unit tests, the bench with coverage and mutants at both levels of the grade, the partition through placement with its equivalence proof and floorplan check, early sign-off runs of both levels, and the four-state reset check |
| `make final-beam gds-beam views-beam` | the partition from RTL to GDS and its views for the top |
| `make final-top gds-top` | the top with the eight partitions |
| `make path-classes-beam PATH_STAGE=6_place` | the partition's setup slack at SS sorted by path class |
| `make strip-clock-beam STRIP_STAGE=9_final` | the feedthrough strip's mean clock arrival against the partition's mean at SS, TT and FF |
| `make port-figures-beam PORT_STAGE=9_final` | each port group's worst setup at SS and hold at FF in the layout's session against sessions of one corner, as sign-off counts |
| `make flat-top` | flat timing across both levels, with each instance's boundary compared with the partition alone, the excerpt in the flat folder and each pin's largest difference for a rebudget |
| `make flat-excerpt` | copies the last flat run's excerpt into `runs/flat-timing.rst` |
| `make checks` | the project's own checks: four-state reset, scan shift through every chain, SLVT share, skew across both levels |
| `make signoff` | every level from a clean checkout, `signoff run` at both levels, flat timing and the own checks; `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv` |
| `make proofs` | the survivor proofs of [proofs/](proofs/README.rst) on this checkout's RTL and on release 1.2's from tag v1.2, and the reset-taint simulation of the row reset term (`make proofs-reset-taint`); not part of `make ci` |
| `make handoff` | hand-off views of both levels (GDS, LEF, Liberty, netlists, SPEF, SDC) in `build/handoff`, with the partition's budgets and their record and the flat run's excerpt in `records/`, a manifest, and a check of each view and of the records (one commit, clean), after `make signoff` |
| `make image-beam image-overview` | the layout pictures |

`build/` holds every generated file. It is never committed; a link to a cache folder keeps it
between sessions.
