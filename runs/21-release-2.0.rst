Release 2.0 sign-off
====================

Release 2.0 is the 1 GHz grade with the feedthrough strip's own clock branch, the layout's port
figures read as sign-off reads them and the register file's multiplexers padded (run records
*Feedthrough strip clock branch*, *Port figures in the layout's sessions* and *Register file
multiplexer padding*). The whole runs were one ``make signoff SIGNOFF_FLAGS=--record`` of commit
d3b3b35, which wrote the figures of ``runs/signoff.csv``, and two ``make signoff
SIGNOFF_FLAGS=--release`` of clean checkouts (``THREADS=8 SIGNOFF_CORES=6 TOP_SIGNOFF_CORES=8``):
one of commit cbed6e1, and one of commit a2db348, which is tagged v2.0. The two commits between
them added the survivor proofs and the hand-off's records (run record *Survivor proofs by
induction and by reset taint*), and no file that the layout reads.

Record run
----------

The partition passed every check. The top failed only ``electrical``, by 1 ps of slew::

   fail slew/func/SS: 2 pins over; worst u_feedthrough.ft_out[74]$_DFF_P_/D 0.251 ns (at most 0.25), u_beam0/ft_out[74] 0.2509 ns (at most 0.25)

``u_beam0``'s ``ft_out[74]`` drives a long net to the spine's feedthrough register, and the top
repaired slew only at placement, on estimated wires. The top's route stage now runs
``repair_design -slew_margin 10`` on the global routes (49 buffers on 48 nets, commit e4f8a07).
``signoff run --only electrical,slack`` of that top then passed, with setup +49.5 ps and hold
+12.3 ps. The partition was not rebuilt, and the top's figures moved by far less than the record
check's 2%, so the record run's rows stand.

Release run
-----------

Both release runs started from empty build folders, rebuilt every stage and came out DEF for DEF
the same: the partition's ``6_place`` 423aa198b98f and ``9_final`` 7b65db4e3f2c, the top's
``9_final`` d82a05e8d7b8 (the first 12 hex digits of each SHA-256). Their figures are the same to
the last digit printed. The run of commit cbed6e1 took 79 minutes, 46 of them in the top's DRC;
the run of commit a2db348 took 69 minutes, beside ``make proofs`` on two cores. A first release
run of commit cbed6e1 was cut off with its machine after the partition had passed, before the
top's sign-off ended; it is not counted.

The verdicts of the run of commit a2db348::

   SIGNOFF PASS arp_beam_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS arp_top_1g: 31 passed; not applicable: frozen, antenna, faults

========================  ==============  =============  ===================================
figure                    arp_beam_1g     arp_top_1g     flat (both levels)
========================  ==============  =============  ===================================
setup at SS               +23.9 ps        +49.5 ps       +11.7 ps (func), +959.6 ps (shift)
hold at FF                +0.6 ps         +12.3 ps       +11.0 ps in both modes
hold at TT                +10.4 ps        +25.0 ps       not run
boundary over 50 ps       n/a             n/a            0 of 6,736 pins, every mode, corner
static IR, VDD / VSS      0.41% / 0.35%   1.02% / 1.11%  n/a
power at the workload     43.2 mW         360.5 mW       n/a
mutants caught            28/30, 19/20    30/30, 19/20   n/a
die area                  21,485 um2      219,351 um2    n/a
========================  ==============  =============  ===================================

The partition's least hold is on ``ft_in`` into the strip at FF, +0.6 ps, the thinnest margin of
the release. The project's own checks passed: the scan chains of
both levels shift in simulation, the four-state reset check passes on RTL and netlist, SLVT is
0% with LVT at 16.2% of 397,121 cells, and the skew over both levels is 45.8 ps at SS and 23.8 ps
at FF. The flat excerpt in ``runs/flat-timing.rst`` is that of this run, copied from its flat folder,
and states a clean checkout.

Hand-off
--------

``make handoff THREADS=8`` on the release build of commit a2db348 took one minute and wrote 24
views and 4 records, each listed in the manifest with commit a2db348, a clean tree, its size and
its SHA-256. Its checks passed: 16 of ``arp_beam``, 14 of ``arp_top`` and the records check::

   handoff check arp_beam: 16 passed, 0 failed
   ok   arp_top timing arp_top_ss.lib: 5300 values within 10 ps of flat timing; worst setup -0.01 ps (ft_in[131] rise), hold -6.86 ps (s_axis_tvalid rise), ...
   handoff check arp_top: 14 passed, 0 failed
   ok   records: 4 records listed, every row of commit a2db348 and clean, flat excerpt of the same commit with every rule met
   handoff check records: 1 passed, 0 failed

The records check was seen to fail on a manifest written from a checkout with uncommitted
changes, and on a record and a flat rule altered after the manifest was written. The hand-off
of commit cbed6e1's release build, before the records existed, listed its views as built from a
checkout with uncommitted changes, because the flat run then wrote its excerpt into the
repository; the flat run now writes it into its own folder.

Top margins
-----------

The top's worst setup path at its own sign-off is the same in the first pass and now: a top
``ft_in`` bit through the top's input buffer and three hold buffers into ``u_beam0``, against
the partition view's setup arc.

.. list-table::
   :header-rows: 1

   * - 
     - first pass (commit f3407e5)
     - release 2.0
   * - top's worst setup
     - +7.1 ps, ``ft_in[266]``
     - +49.5 ps, ``ft_in[183]``
   * - setup arc of ``u_beam0/ft_in`` in the SS view
     - 183.6 ps
     - 153.4 ps
   * - flat setup at that pin
     - not read
     - +56.1 ps
   * - flat worst setup
     - +28.9 ps, inside a partition
     - +11.7 ps, inside a partition (``u_rsqrt`` stage 2)

The cause in the first pass lay in the partition. Its strip registers were clocked up to 54 ps
after the mean at FF, so its inputs carried longer hold chains (three hold buffers and the input
buffer on the worst hold end then, two and the input buffer now), and the view's setup arc was
30 ps longer. The strip's clock branch removed both, and no change to the top's layout was
needed. Flat timing now reads that pin 6.6 ps better than the top's own sign-off. The top's
sign-off ends at the view's arc, which is characterised at the partition's pin with the view's
load and slew, while flat timing follows the partition's wires; the difference was not traced
further. The flat run's worst setup is now inside a partition, where flat timing is about 12 ps
worse than the partition alone (+23.9 ps), because the partition's clock runs behind about 460 ps of
the top's tree at SS, with its 5% derate.

Flat hold was +0.7 ps at FF in the first pass, from ``s_axis_tdata[111]`` into
``u_ingress.skid[0][111]``, where the top's own layout session read +12.3 ps. The top's inputs
count from the register nearest the mean clock arrival, and flat timing takes the mean over all
69,428 registers, while the top's own sessions see only the top's 6,516 with the partitions as
views. In the release build the two means differ by 5.6 ps at FF (416.2 ps against 421.8 ps), so flat
launches the top's inputs that much earlier and reads their hold that much worse. The skid path
is no longer among the flat run's worst hold ends (the least is +11.0 ps, a scan input inside a
partition), and the top's own sign-off reads +12.3 ps, so the top's sign-off does not bound flat
on the top's inputs by those 5.6 ps. The first pass's figures for this difference were not kept.
No hold margin was given up for setup.
