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

This checkout holds **release 2.0, the 1 GHz grade**: release 1.3's function, implemented again
from RTL at 1.000 ns, with its own limits (`signoff/arp_beam_1g.limits.toml`,
`signoff/arp_top_1g.limits.toml`), budgets and sign-off configurations (`arp_beam_1g`,
`arp_top_1g`). It is signed off: one `make signoff SIGNOFF_FLAGS=--release` of a clean checkout
of commit a2db348, tagged v2.0, ended SIGNOFF PASS at both levels, with flat timing and the
project's own checks passed. Release 1.3 stays available at 850 MHz.

<img src="doc/images/arp_top.png" alt="arp_top of release 2.0, routed" width="360">

The routed top of release 2.0 above shows each partition's SRAM column (blue, with its two
channels), its feedthrough strip on the outer edge (orange) and its cells (grey), and the spine's
own cells (green), drawn by `make image-overview` from the release build of commit a2db348. The
partition alone is in [doc/images/arp_beam.png](doc/images/arp_beam.png), from the same build.
The specification (with the grade's section), the interface, the integration notes and the
design review table are in [doc/](doc/index.rst), and the runs that decided something are
recorded in [runs/](runs/index.rst).

## Releases

| release | clock | state | how to build it |
|---|---|---|---|
| 1.2 | 850 MHz | signed off (SIGNOFF PASS at both levels) | `git worktree add ../arp-1.2 v1.2`, then `make signoff` in that checkout |
| 1.3 | 850 MHz | signed off: the gate window as an ECO on release 1.2's routed partition | `git worktree add ../arp-1.3 v1.3`, then `make signoff SIGNOFF_FLAGS=--release` in that checkout (it rebuilds release 1.2 and the ECO, 93 minutes on 15 cores) |
| 2.0 | 1 GHz | signed off (SIGNOFF PASS at `arp_beam_1g` and `arp_top_1g` with `--release`) | `git worktree add ../arp-2.0 v2.0`, then `make signoff SIGNOFF_FLAGS=--release THREADS=8` and `make handoff THREADS=8` in that checkout (69 minutes on 15 cores for the sign-off, 1 for the hand-off) |

Each release builds in a clean checkout of its own tag, and the records of its sign-off were
committed after the tagged commit. Release 1.3's figures come from one `make signoff
SIGNOFF_FLAGS=--release` of commit a8cdcdf (SIGNOFF PASS at all four levels, flat +54.0 ps setup
at SS and +5.0 ps hold at FF); its README gives them. Release 1.2's and 1.3's layouts were
rebuilt DEF for DEF beside the grade's first pass (release 1.2's partition at `9_final`
ff7a3065c658 and its top at `9_final` 91f54b47292f, release 1.3's `11_final` 34ca20d786f4); their
sign-off runs were not repeated then.

## Targets and measured results of release 2.0

Every figure comes from the `make signoff SIGNOFF_FLAGS=--release THREADS=8 SIGNOFF_CORES=6
TOP_SIGNOFF_CORES=8` of a clean checkout of commit a2db348 (the sign-off runs of both levels, flat
timing and the project's own checks; run record *Release 2.0 sign-off*), unless the row says
otherwise. Figures that rest on the SRAM's typical-only view are estimates.

| target | limit | measured | measured by |
|---|---|---|---|
| clock | 1 GHz (1.000 ns) at SS 0.63 V 100 C, 5% OCV, hold at FF, uncertainty 35 / 8 ps | partition setup +23.9 ps (SS), hold +0.6 ps (FF, `ft_in` into the strip); top setup +49.5 ps, hold +12.3 ps; the same in scan shift for hold, and +4,377 / +959.7 ps of setup | sign-off slack, `arp_beam_1g`, `arp_top_1g` |
| flat timing across both levels | every path met, in both modes | func: setup +11.7 ps (SS, inside a partition's reciprocal square root), hold +11.0 ps (FF); shift: +959.6 ps, +11.0 ps | `make flat-top`, [runs/flat-timing.rst](runs/flat-timing.rst) |
| boundary paths, flat against partition | no path more than 50 ps worse, in any instance | 0 of 6,736 compared pins in every mode and corner, against budgets v2 | `make flat-top` |
| scan shift mode | 100 MHz, `scan_en` at 1 | eight chains a partition of 1,038 and 1,039 flops, and eight chains over both levels of 9,118 to 9,127, shifted in simulation | `make checks` |
| four-state reset | no control output unknown after reset (the top's `s_axis_tready`, `m_axis_tvalid`, `m_axis_tlast`, `m_axis_tid`, `m_axis_tuser`, and each partition's `smp_credit`, `mom_valid`, `mom_last`, `mom_user`) | passed on the RTL, and on the partition's synthesized netlist within the top's RTL (the top's own netlist is not simulated from an unknown state) | `make checks` |
| port budgets | 455 ps on `s_axis`, 400 ps on `m_axis`, 555 ps on `ft_in`, 505 ps on `ft_out` | constrained as stated; budgets v2 of the grade at the partition | sign-off sdc and slack |
| feedthrough | within three cycles edge to edge | two register stages, checked every cycle of every bench run | bench |
| feedthrough strip clock | (the grade's step: the strip's arrival tracks the partition's mean) | strip mean against the partition's mean +4.5, +3.5 and +2.0 ps at SS, TT and FF, from +21.1, +19.0 and +17.7 ps before its own branch | `make strip-clock-beam`, run record *Feedthrough strip clock branch* |
| skew across both levels | at most 100 ps | 45.8 ps at SS, 23.8 ps at FF (late arrivals, 69,428 registers) | `make checks` |
| SLVT share | at most 25% of cells | 0% (LVT 16.2% of 397,121 cells over both levels) | `make checks` |
| static IR drop | 2.5% per rail: 1.0% partition, 1.5% top | partition 0.41% VDD, 0.35% VSS; top 1.02% VDD, 1.11% VSS (estimates: the SRAMs are taken at 2 mW each) | sign-off ir |
| state read to write-back | within 128 cycles | 107 cycles (schedule), both float units at two cycles | schedule generator, bench |
| gate-pulse rate | one per 64 cycles per partition | `FIGURE gate_pulse_cycles 64` | bench, workload run |
| function | bench with coverage and mutants | 12 runs passed at both levels; lines and branches 100%; mutants 28 of 30 and 19 of 20 at the partition, 30 of 30 and 19 of 20 at the top | sign-off bench, coverage, mutants |
| partition shape | about 1.5:1, short edge to the spine, 52% at the start | the 850 MHz outline kept by the grade's rule: core 178.69 x 116.64 um, 60.1% utilisation routed | floorplan stage, sign-off figures |
| die areas | goals of the grade: at most 21,485 um2 (partition) and 219,351 um2 (top) | 21,485 um2 (180.846 x 118.800 um) and 219,351 um2 (423.792 x 517.590 um) | sign-off goals |
| routing | detailed routing starts with no overflow | 0 gcell edges over capacity at the partition's and the top's global routes; 0 router violations, DRC clean | layout logs, sign-off routing and drc |
| partition and top layers | M1 to M6; M1 to M7 with M8 and M9 for power, channels at most 12 um | as stated; channels 10.03 um | sign-off routing, floorplan checks |
| sizes | the sign-off's size check: at most 1.5 times the planned cells (54,000 a partition, 24,000 in the top's own logic) | 37,370 cells a partition, 14,281 in the top, 32 SRAMs | synthesis, sign-off size |
| power | at the workload | partition 43.2 mW; top 360.5 mW for the whole block (estimates) | sign-off power |
| hand-off | views of both levels with their checks | 24 views and 4 records, each recorded with commit a2db348 and a clean tree; 16 checks of `arp_beam`, 14 of `arp_top` and the records check passed; the top's slow model is within 6.9 ps of flat timing at all 5,300 values (hold of `s_axis_tvalid`; tolerance 10 ps) | `make handoff` on the release build |

## Status

Release 2.0 is signed off at `arp_beam_1g` (29 checks passed) and `arp_top_1g` (31 passed) with
`--release`, which leaves nothing open, with flat timing at 1.000 ns met in both modes and the
own checks passed (run record *Release 2.0 sign-off*). `tb/pending` is empty. The grade's RTL was
frozen at its first full pass, and the closure that followed changed the clock structure, the
layout's constraints and the routing plan only (run records *Feedthrough strip clock branch*,
*Port figures in the layout's sessions*, *Register file multiplexer padding*), besides a slew
repair at the top's routing.

Closed in this release:

- The partition's hold on the feedthrough inputs (-28.0 ps at FF in the first pass): the strip's
  registers now have their own clock branch from the partition's root buffer through the pair
  channels, and are clocked within 5 ps of the partition's mean at every corner.
- The layout's sessions time the ports from the mean register arrival after the tree and
  extraction, as sign-off does: inputs agree with sign-off to 0.0 ps at the routed stage, and
  outputs read 7.0 ps (hold) and 13 ps (setup) optimistic there (run record *Port figures in the
  layout's sessions*).
- Global routing of the partition starts with no overflow (3 edges in the first pass), after the
  register file's read multiplexers were padded.
- The top's margins: its worst setup (+7.1 ps in the first pass, now +49.5 ps) was the
  partition view's setup arc, which the strip's clock branch shortened; flat hold on the top's
  inputs is recorded with its cause (below).
- The two survivors that rested on arguments now have proofs in `make proofs`: SRAM 1's
  rewrite rule by induction, and the sequencer's row reset term by a taint simulation of the
  whole partition (run record *Survivor proofs by induction and by reset taint*).
- The hand-off views of the grade, with the budgets, their record and the flat excerpt of the
  release run beside them, built and checked by `make handoff`.
- CI (`.ci/run`) passed from a clean clone with an empty home folder at commit 555e4f0 in 817 s (13.6 minutes), within its 20-minute aim.

Open, with their figures:

- Thin margins: the partition's hold is +0.6 ps at FF on `ft_in` into the strip, and flat hold
  on the top's inputs reads 5.6 ps worse than the top's own sign-off does, because flat timing
  counts the top's inputs from the mean over all 69,428 registers and the top's own sessions from
  its 6,516 (416.2 ps against 421.8 ps at FF); the top's sign-off therefore does not bound flat
  timing on those inputs by that much. The flat run met hold with +11.0 ps.
- Mutant survivors: the sign-off still counts 2 of 30 and 1 of 20 at the partition and 1 of 20
  at the top as survivors, since proofs outside it do not change its draw. The row reset term
  and the top's `gate[]` reset value are proved by `make proofs` (27 of 27 proofs and 3 of 3
  taint runs as expected, commit a2db348), SRAM 1's write enable rests on a proved rule and an
  argued last step, and the adder's leading-zero bit on a SAT query.
- Power and IR rest on the SRAMs at 2 mW each with typical-only views, so they are estimates.
  The SRAM's paths at SS and FF are timed on its typical view.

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
