Design review
=============

The plan was reviewed before design work by working concrete cases through it, and reviewed
again after it had been fixed. Each row below gives a failing case that was shown, its
severity, the fix now in *Primrose-ARP specification* and *Primrose-ARP interface*, or the reason
for none, and the test or run that covers it. Rows R1 to R10 come from the first review and
rows N1 to N3 from the second. Rows L1 to L10 come from reading the first complete layout of both
levels and its whole sign-off runs. Their fixes are in the layout scripts, the sign-off
configuration and the tests, not in the RTL.

The change for release 1.3, the reported gate window, was reviewed in the same way from the
requirements, the plan's change section and release 1.2's interface and specification. Rows E1
to E4 come from that review, the fourth from reading release 1.2's test cases against the change.
Their fixes were made for release 1.3 as patches to the RTL, the model and the tests, with the
ECO's layout script and sign-off configuration, and the patches are now part of the sources.

The plan of the 1 GHz grade was reviewed against the measured figures of releases 1.2 and 1.3,
and rows G1 to G4 come from that review. Their fixes are in the grade's sign-off configurations,
its partition budgets, the floorplan script and *Primrose-ARP specification*, section 1 GHz
grade.

.. list-table::
   :header-rows: 1
   :widths: 5 30 10 30 25

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R1
     - Four samples carrying one strong echo give an almost rank-one covariance. At 60 dB
       clutter-to-noise every gate-pulse had a negative pivot, a floor at the smallest normal
       value made v^H v near 2^62, its reciprocal flushed to zero and y was 0 instead of about
       1.5. At 50 dB up to 28% of gate-pulses were flagged
     - high
     - The pivot floor is 2^-13 of the pivot's own loaded diagonal term. The specification
       states the clutter-to-noise range that the format resolves and how delta is set. The
       number format is kept
     - the model's accuracy sweep (supported range 0 to 40 dB), and the bench run ``clutter``
   * - R2
     - A source sends beam 0's 256 gates as one packet. The fifth beat stalls until beam 0
       frees a credit once a frame, and beams 1 to 7 receive nothing for 16,384 cycles
     - high
     - The source must interleave beams gate by gate, no beam more than four beats ahead, and
       a contiguous pulse is documented as served at one beat per frame
     - the bench runs ``workload`` (``FIGURE gate_pulse_cycles``) and ``contiguous``
   * - R3
     - With a separate reset register at each position, the credit counter of ``u_beam0``
       left reset one edge before the partition and counted a credit still in the spine,
       giving 5 credits for 4 entries. Where the top's intake left reset before a far
       partition, a beat accepted right after reset reached a partition still in reset, and
       its credit was lost for good
     - high
     - The synchronized reset is stretched and reaches every register group through pipelines
       of equal depth, so everything leaves reset in the same cycle
     - the bench runs ``reset_mid``, ``reset_load`` and ``reset_short``, each with a beat
       offered in the first cycle after reset, and the top's smoke testbench, which checks the
       equal release of every partition and every credit
   * - R4
     - An egress slot is held for about 107 cycles from admission. With two slots at
       ``MULTIPLIERS`` = 5 (II 52), emitting gate-pulses are admitted in frames 0, 1, 3, 4 and so
       on, 78 cycles a gate-pulse, and 64.5 cycles at 6 (II 43)
     - high at 5 or 6 multipliers
     - The egress FIFO has one entry more than there are contexts, and the schedule generator
       checks the schedule length plus the send time against depth times II
     - the generator's egress check for 4, 5 and 6 multipliers, and the bench runs
       ``workload`` and ``backpressure`` with every pulse emitting
   * - R5
     - After a reset, a first pulse of 180 gates followed by a full pulse left gates 180 to 255
       reading stale words, unknown in four-state simulation. A stale exponent near the top of
       the range takes about 2,400 pulses to decay
     - medium
     - Every partition writes zero to all 256 state words after every reset before it admits a
       gate-pulse
     - the bench runs ``short_first`` and ``reset_short``, and the four-state simulation after
       reset
   * - R6
     - The moment beat's data is full, and the pivot flag, a framing flag and a 7-bit count
       need 9 bits of TUSER and of spare state, where 8 exist
     - medium
     - The count saturates at 63, so TUSER and the spare state bits hold the count, the
       framing flag and the pivot flag
     - the bench runs ``framing`` and ``workload``, which check the flags and the count in
       every moment beat
   * - R7
     - M6 and M8 both run horizontally. With rows every 121 um and stock M6 straps every
       5.4 um, a regular M8 mesh lies over same-net M6 straps in at most two of the four rows,
       so the others get no via and fail the grid check
     - medium
     - Vertical M7 straps over every partition land on its M6 straps and join the mesh
     - the grid check after the top's power grid stage, and the IR check of the top
   * - R8
     - With both streams and the feedthrough at the south end, 673 pins met 520 M5 slots at the
       pin placer's default spacing in a 50 um spine
     - medium
     - ``m_axis`` moves to the north end beside ``s_axis`` (284 pins), the south end keeps 531,
       and pins at both ends use M5 and M7 at a set spacing with the spine's straps kept off
       those tracks
     - the top's floorplan check of pin sides and layers, and the top's placement
   * - R9
     - About 800 nets cross the east SRAM pair on M6 (512 feedthrough, 256 state nets of the
       west pair, about 30 control) against 795 to 835 free tracks with stock straps and the
       router's derate
     - medium
     - The SRAM column is centred with bands of at least 13 um, the M6 straps over the SRAMs are at
       least 12 um apart with M5 carrying their supply, and the west pair's state nets route
       through the bands
     - the partition's floorplan check of the nets that cross the SRAM column, and the
       congestion summed over the SRAM column after routing
   * - R10
     - With the top's registers balanced to the partitions' insertion delay of 450 to 500 ps,
       the 590 ps output delay of ``ft_out`` appeared to miss by 60 to 150 ps
     - no fault
     - Port budgets count from the mean clock arrival at the registers, so the insertion delay
       cancels. No change, but the port registers must sit within the clock check's window of
       that mean
     - the first top run after clock tree synthesis (sign-off slack and clock checks)
   * - N1
     - A two-cycle ``rst_n`` pulse passes the synchronizer, but the delayed reset reaches the
       top's intake only after ``rst_n`` has risen. The source sees reset end, offers beats,
       ``s_axis`` accepts them, and the reset then erases them
     - high
     - The shortest honoured pulse is 16 cycles, long enough that ``s_axis_tready`` and
       ``m_axis_tvalid`` are low before ``rst_n`` rises
     - the bench run ``reset_short`` and the top's smoke testbench, which checks that
       ``s_axis_tready`` is low before a 16-cycle pulse ends
   * - N2
     - The values of lambda, delta and the steering vector after a reset were not defined, so
       the outputs of the first pulses after a reset were not defined either
     - medium
     - Configuration is lost at every reset and resets to zero, and a complete configuration
       packet is required before each beam's first sample after reset. Samples without one
       give the model's outputs for the zero values
     - the bench run ``config_change``, whose cases put a reset between the two beats of a
       packet and then send samples on the zero configuration
   * - N3
     - The pivot and framing flags were sticky but were not cleared between dwells, so a flag
       set in one dwell was reported in every later dwell of the gate
     - medium
     - Both flags are among the fields taken as zero on a dwell's first pulse, and both are
       cleared in the write-back after the moment beat is emitted
     - the bench runs ``singular`` and ``framing``, which check that the flags are clear in
       the dwell that follows
   * - L1
     - Two builds of the top from the same files gave placed WNS between -124 and -896 ps, so a
       rebuild could fail the sign-off's record of a run that had passed
     - high
     - The top's stages are stamped with the partition's slow and fast timing views as well as
       its LEF, so no stage is kept after the views change. Builds from scratch repeat exactly
     - run record *Top repeatability, scan order and broadcast registers* (DEF checksums of two
       builds at every stage), and the whole sign-off build compared with a second build
   * - L2
     - The top's scan chains ran through the partitions in instance order, from ``u_beam3``
       north-west to ``u_beam4`` south-east, and missed setup by 322.6 ps at placement
     - medium
     - The chains join the partitions along the floorplan (``u_beam0`` to ``u_beam3``, then
       ``u_beam7`` to ``u_beam4``) and the top's own flops by location
     - the placed top check, which traces every hop, and ``make check-scan-top``
   * - L3
     - The partition's setup slack at SS was +3.2 ps, on ``ft_in`` paths that carried up to nine
       hold buffers, and moved by 20 to 27 ps between layouts
     - high
     - Hold is repaired on extracted wires after routing, with a setup margin kept, and the
       feedthrough's hold chains are trimmed to 18 ps at FF
     - run record *Partition layout margin*, and the partition's whole sign-off run
   * - L4
     - The sample broadcast's arrival at the partitions moved by 110 ps between two top builds,
       against about 20 ps of headroom in budgets version 2
     - medium
     - The broadcast, valid and reset registers are held beside the pins they drive through
       global placement, and the top's placed check bounds them to 40 um from those pins
     - the placed top check, and ``make flat-top`` (boundary comparison)
   * - L5
     - Global routing of the partition ended with 1,165 gcell edges over capacity, most over
       the east SRAM pair
     - medium
     - The feedthrough runs as one wire a bit to a port buffer at the column's east edge, and
       fenced buffers stay in their fences (304 edges). The plan's count of nets over the
       column had left out the east pair's own words, about 530 nets that crossed ``u_sram3``
       beside the bus, so ``u_sram3`` is turned to face the datapath, the channel registers'
       enable multiplexers are fenced with them, and the register file's read multiplexers are
       spread: 7 edges at the first global route and 3 where detailed routing starts, each over
       by one track. Not zero, since the 512-bit bus takes about 4.5 of the 6 tracks of every
       gcell edge over the column
     - the floorplan check (nets over ``u_sram3`` against its tracks), run records *East SRAM
       facing the datapath* and *Output budgets from the mean clock arrival*, listed as open
   * - L6
     - The top's whole sign-off run had not finished its DRC after 35 minutes
     - low
     - The top's configuration gives its checks four times the usual time-outs. Its DRC then
       finished on 448 windows in 45 to 95 minutes and passed
     - the top's whole sign-off runs of commits c4553d6, 77eb769, 00d478a, 765451f and 3b84766 (run
       records *Whole sign-off of both levels*, *East SRAM facing the datapath* and *Output
       budgets from the mean clock arrival*)
   * - L7
     - Coverage was not part of CI after the RTL froze
     - low
     - CI's functional sign-off runs coverage at both levels
     - ``make ci``
   * - L8
     - Five mutants survived at the two levels, and count saturation and flag clearing were
       checked only below the top's ports
     - low
     - The case ``long_dwell`` checks saturation and clearing at the ports. Every survivor is
       listed with the reason that no port sequence shows it, the adder's by a SAT query
     - the bench runs ``singular`` and ``framing``, and the testbench notes
   * - L9
     - With every partition drawing the power of its own passing run, the top's static drop was
       3.06% on VDD and 2.82% on VSS against its 1.75% share. The earlier 0.71% had counted the
       partitions at 0 W
     - high
     - M7 straps of each net every 5.4 um feed the partitions' M6 pins, the M8 and M9 mesh has a
       strap of each net every 5.4 um, and each bump feeds every strap under its pad: 0.93% and
       1.02%, and 0.95% and 1.05% with the east SRAM turned
     - the top's whole sign-off runs of commits 77eb769 and 00d478a (run records *Whole sign-off
       of both levels* and *East SRAM facing the datapath*)
   * - L10
     - In the flat run of the layout with the east SRAM turned, ``u_beam4/mom_last`` held at SS
       was 50.4 ps worse than at partition level (127.4 ps of slack). Of that, 36.1 ps is clock
       reconvergence credit that the partition alone takes between the launching register and
       the output budget's reference register, which share a clock branch in this layout
     - low
     - In sessions of one corner the partition's output budgets count from the mean clock
       arrival as a number, so no credit is taken: 37.2 ps worse at most, and 0 boundary paths
       over 50 ps worse in every mode and corner. The layout did not change
     - the flat runs of ``make signoff`` of commits 765451f and 3b84766 (run record *Output
       budgets from the mean clock arrival*)
   * - E1
     - Beam 0 under a window of 16 to 199, on the dwell's last pulse of 256 gates with ``tlast``
       on gate 255, sent gates 16 to 199 and gate 255 with its moments, because the plan always
       sent the pulse's closing beat. A one-gate pulse under F = 16 sent gate 0, and F > L
       suppressed nothing. ``m_axis_tuser`` and ``tdata`` are full, so the beat could not be
       marked for the moment processor to drop
     - high
     - Only gates inside the window emit. The moment beat's ``tlast`` is set when its sample
       carries ``tlast``, or when its gate equals L and L is below 255, so every pulse that
       sends a beat ends with ``tlast``, and with L at 255 the rule is release 1.2's, during an
       overrun too
     - the release 1.3 cases ``window_cut`` (both ends cut, ``tlast`` gate left out, F = L,
       F > L, a pulse that ends before F), ``window_edge`` and ``window_overrun``
   * - E2
     - The released partition's rows hold about 14,400 filler and 34,500 decap cells in every
       empty site, so a new cell has no free site, and removing some broke the plan's "no start
       cell removed"
     - medium
     - The ECO's script puts each new cell in the nearest span of sites that only filler and decap
       cells hold, removes those and no other cell, and release 1.2's final stage fills the gaps
       again. The sign-off command's placement comparison leaves both kinds out, so the frozen
       table needs no exception for them (one that matches nothing fails the check), and the
       script's record lists every one removed
     - the ECO's frozen check (no start cell moved or removed) and its DRC, in the sign-off of
       the ECO's partition (run record *Gate window ECO*)
   * - E3
     - A first pulse of 100 gates without the last-pulse flag, with ``tlast`` on gate 99, under a
       window of 0 to 49: the emission rule sent nothing, while "the closing beat is always sent"
       sent gate 99 with part-dwell moments
     - low
     - The closing-beat rule is gone with E1's fix, and emission needs the last-pulse flag in
       every case
     - the release 1.3 case ``window_dwell`` (windows on pulses without the last-pulse flag)
   * - E4
     - Release 1.2's steering case sends reserved beats of index 2 and 3 with random ``tdata``,
       which set random windows under the change, so its expected moments no longer hold, and a
       source that padded packets with zero beats of index 2 would lose every gate but gate 0
     - medium
     - ``tdata[16]`` enables the window, and a beat with it clear sets F to 0 and L to 255. The
       steering case's expected file for release 1.3 comes from the patched model, and the
       interface says which release gives which outcome
     - the steering case on both releases, and the release 1.3 case ``window_zero`` (zero and
       disabled beats of index 2)
   * - G1
     - The partition draws 40.6 mW at 850 MHz, 8 mW of it in the SRAMs. Scaled with the clock, it
       draws about 46.4 mW at 1 GHz, so its static drop at 850 MHz is at least 0.876 of that at
       1 GHz. A drop of 0.95% passes the grade and reads about 0.83% at 850 MHz, which fails the
       partition's 0.75%
     - medium
     - The sign-off of the grade's layout at 850 MHz is dropped, so the grade's own split of 1.0%
       for the partition and 1.5% for the top binds
     - the grade's sign-off IR check at both levels (run record *First full pass of the 1 GHz
       grade*)
   * - G2
     - Release 1.2's budgets version 2 leave 591 ps inside the partition from ``smp_data`` at
       850 MHz, and the grade's version 1 leaves 765 ps. A reset tree of 630 ps inside
       ``u_beam7`` meets the grade and fails 850 MHz on the same layout. Hold minimums do not
       scale with the period
     - medium
     - The grade is signed off at its own period only, with its own budgets version 1 and
       version 2 from its own first assembly
     - the grade's flat timing with the 50 ps boundary comparison (run record *First full pass of
       the 1 GHz grade*). Against version 1, 469 boundary slacks were more than 50 ps worse in
       functional mode at SS, and against version 2 none in any mode or corner
   * - G3
     - Release 1.3's flat run had an adder stage at +54.0 ps and the multiplier's first stage at
       +61.2 ps in every instance, about -122 and -115 ps at 1.000 ns. The lower bounds on the
       dependent chain are 103, 115, 119 and 131 cycles with the multiplier and adder at two and
       two, three and two, two and three, and three and three cycles
     - medium
     - At most one of the two units takes a third cycle, and only when the schedule generator
       keeps the chain within 128 cycles. SLVT goes first to the unit that stays at two cycles
     - run record *Trial netlist at 1.000 ns* (path classes at placement, and the generator's
       chains of 107 and 119 cycles and none for a three-cycle adder, so both units stay at two
       cycles), and the grade's sign-off slack
   * - G4
     - Release 1.2's outline gives exactly 52.0% ((5,217 + 5,618) / 20,837 um^2). A register
       between the sample FIFO's head and the register file adds about 43 um^2, and 10% more
       cell area would start at 54.5%
     - low
     - The grade's outline follows the same rule on its own netlist, and the 850 MHz outline is
       kept only while the netlist grows by less than 0.5% of the core
     - the floorplan stage's rule and the floorplan check at the grade's first floorplan. The
       grade's netlist grew by 0.31%, so the 850 MHz outline is kept, and the die-area goals
       of both levels are in the grade's limits (21,485 and 219,351 um^2)
