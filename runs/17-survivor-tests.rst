SRAM 1's write enable and the sequencer's row reset
===================================================

The partition's mutant draw of the 1 GHz grade leaves three survivors, and two of them rested on
arguments from the RTL: ``we`` of ``u_state.u_sram1`` stuck at 1, and ``!rst_n`` stuck at 0 in
the sequencer's ``next_row``. The functional checks of commit e2ba716 gave them again in 3 min
0 s with 6 threads::

   signoff run signoff/arp_beam_1g.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/mut0

   PASS  mutants      2 of 2 items passed, 179 s
   93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)
   95 % (at least 70), 19 of 20 caught (2 others proved equivalent)

No case was added for either, because no stimulus of a case reaches them. The bench holds
``scan_en`` at 0 and the case files drive only the streams. SRAM 1's mutant writes only at a
state read, and every state read is followed by its own write-back before the next read of that
gate, or by a reset and the zero-fill of all 256 words. The row mutant changes ``control`` only while the
reset is asserted and in the first cycle after it, when no context is valid and none can be
admitted for another 256 cycles.

SRAM 1's write enable
---------------------

A proof of this survivor needs the read before the write, so the proof joins the sequencer and
beam_state as the partition does (``beam_control_view``) and models the macro instead of cutting
it (*Survivor proofs*, section Method). The mutation is ``.we(1'b1)`` at ``u_sram1`` in
beam_state, the same change as the draw's ``we`` in ``we && !test_hold``. Each run below used
``scripts/survivor_proofs.py --only`` with 2 to 4 jobs.

==========================================  =========  =========  ==============================
miter                                       release    time       outcome
==========================================  =========  =========  ==============================
whole watched word, ``scan_en`` free        1.2, 1.3   1,500 s    no answer
one watched bit, ``scan_en`` free           1.3        369 s      FAIL, trace of 884 cycles
one watched bit, ``scan_en`` free           1.2        478 s      FAIL
one watched bit, ``scan_en`` held at 0      1.2, 1.3   1,800 s    no answer
one watched bit, ``scan_en`` held at 0      1.2, 1.3   3,300 s    no answer
==========================================  =========  =========  ==============================

In release 1.3's trace ``scan_en`` pulses in functional operation. It skips gate 0's word in the
zero-fill after a second reset, and it is high in cycle 862, when SRAM 1 should take the upper
beat of gate 0's write-back. The read of gate 0 in cycle 880 then returns the stale beat that
the mutant wrote at the read before, in bit 186 of the state word. The mutant therefore shows at
the partition's ports whenever ``scan_en`` rises in functional operation, which the bench and
the sign-off never do (the sign-off holds ``scan_en`` at 0), so no case can reach it. The miter
with ``scan_en`` free is now the fault ``fault_sram1_scan_free`` of ``make proofs``.

The runs with ``scan_en`` held added an assumption to the harness, which was not kept. In the
longer run PDR's last pass reached frame 279 on release 1.2 and 412 on release 1.3, each still
widening its frames when the limit stopped it, past the zero-fill's 256 cycles before the first
state read. A fault with the held miter and a macro that returns the new word on a write failed
as it must, in 941 s and, on a later run, 1,557 s. Without a proof to guard it, that fault was
not kept either. The survivor stays an argument, now limited to ``scan_en`` low.

``make proofs PROOF_JOBS=4`` of commit 62014c8 took 11 min 12 s, with every entry as expected::

   PASS  gate_reset_value@1.3                     expected pass  got pass       296.9 s  engine ['PASS'], done [('PASS', '0')]
   PASS  fault_sram1_scan_free@1.3                expected fail  got fail       309.9 s  engine ['FAIL'], done [('FAIL', '2')]
   SURVIVOR PROOFS PASS: 23 of 23 as expected

Row reset of the sequencer
--------------------------

No proof was found for the second survivor. A miter of ``beam_engine`` and ``beam_state``, with
the macros cut and release 1.3's RTL, was run by the same PDR engine and stopped after 36
minutes without an answer. Its script needed a hand edit that sets undefined bits to zero after
the mapping, because the register file's index multiplexers left some. The miter holds both datapaths (127 registers and 18 operands of 24
bits, four multipliers, four adders and the reciprocal square root), whose contents really
differ after every reset, so that no register correspondence removes them and PDR must find the
timing of the whole schedule. The view of that attempt was not kept. The survivor stays an
argument in the testbench notes.

Not checked
-----------

- Neither survivor is proved. Both stay arguments, and the sign-off's mutant check still
  reports them, with 28 of 30 and 19 of 20 caught.
- The miters with ``scan_en`` held were run from the script with an assumption added by hand,
  so no commit reproduces them as run.
- The model of the macro starts with the watched bit at zero, as every proof starts from the
  zero state.
