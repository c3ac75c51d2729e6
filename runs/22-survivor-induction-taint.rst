Survivor proofs by induction and by reset taint
===============================================

The partition's mutant draw of the 1 GHz grade left two survivors that rested on arguments from
the RTL (run record *SRAM 1's write enable and the sequencer's row reset*): ``we`` of
``u_state.u_sram1`` stuck at 1, and ``!rst_n`` stuck at 0 in the sequencer's ``next_row``. PDR
gave no answer to a miter of either within 55 and 36 minutes. Both now have a proof in ``make
proofs`` (commit 825340b), each seen to fail on a variant that the outputs show. The design, the
bench and the draw are unchanged, so the sign-off's mutant check still reports them as
survivors (28 of 30 and 19 of 20 caught).

SRAM 1's write enable
---------------------

The mutant makes SRAM 1 write at every read, to the word read. The macro reads before it writes
(the kit's model and ``sim/fakeram_256x128.v`` both assign the read data from the old word), so
the mutant shows only if a word that it overwrote at a read is read again before the design
writes it. The proof splits the claim in two.

The rule, a property of the design alone: with ``scan_en`` at 0, a word of SRAM 1 that has been
read is written before it is read again. The miter form of it, ``reread`` of a watched word
against a copy tied to 0, ran past PDR's 30-minute limit. The rule is
inductive once the invariants that carry it are stated, so ``beam_rewrite_induction`` asserts the
rule with six invariants over the sequencer's contexts and frame cycle and beam_state's fill and
write-back steps, and SymbiYosys proves them together by k-induction at depth 4 with yices, in
one second. The same induction with ``scan_en`` free does not prove, and PDR finds the rule false
on two variants: ``scan_en`` free (a trace of 450 cycles) and the sequencer's busy-gate test
removed (322 cycles).

The step from the rule to the mutant is argued in *Survivor proofs*, section SRAM 1's rewrite
rule: with equal states apart from SRAM 1's dirty words, every read is of a clean word, so both
sides read the same data, and the mutant's extra write dirties only the word read. That step was
not given to a tool, because a miter of both sides needs every register pair's equality as an
invariant.

The row reset term
------------------

The mutant changes only the value that ``control`` takes at an edge where the sequencer's reset
is low. ``scripts/reset_taint.py`` maps the whole partition's RTL to single-bit gates with Yosys
(265,071 gates, 8,312 registers, 325 of them ``control``) and simulates it in three values with a
taint bit, every input free in every cycle, ``scan_en`` included, and ``control`` tainted at each
such edge. It covers resets of every length, from operation and from reset, and resets inside the
taint window of an earlier one. Up to 4,532 registers, the engine's register file, operands,
units and ``control``, can hold taint; none does 172 cycles after any release, before the
zero-fill ends and the first gate-pulse can be admitted, and no output port, SRAM pin or
clock-gate pin is ever tainted. The run took 306 s on one core. Two variants fail the check, as
they must: ``control`` tainted at every edge (the taint is alive when the zero-fill can end, 256
cycles after a release; a draft without that rule saw ``mom_data`` tainted at 367 cycles), and a
sequencer that admits during the fill (``mom_data`` tainted after a reset inside the taint
window). Neither was shown to differ at the ports by other means.

Two drafts of the method failed before it passed, each for a cause in the method, not in the
design. A single join of every reset length's state mixed states in which the sequencer had not
yet been reset with states in which ``control`` was already tainted, so a write-back could take
tainted data; each reset length is now released in a run of its own. A single join of the taint
window lost the zero-fill's counter, so the fill could seem to end while taint was alive; every
state of the window is now checked to be filling below address 255, and a start from the window
takes one of the counter's bits as 0. The variant that admits during the fill passed its
first round, since the datapath's taint dies before a context admitted so early is written
back; it fails only from the taint window, in the second round.

``make proofs PROOF_JOBS=2`` of commit a2db348, beside a release run, gave every entry as
expected (lines of its log, cut at 150 characters)::

   PASS  gate_reset_value@1.3                     expected pass  got pass       288.4 s  engine ['PASS'], done [('PASS', '0')]
   PASS  fault_sram1_scan_free@1.3                expected fail  got fail       323.2 s  engine ['FAIL'], done [('FAIL', '2')]
   PASS  sram1_rewrite@1.3                        expected pass  got pass         1.0 s  base case ['pass'], induction ['pass'], done [('PASS', '0')]
   PASS  fault_sram1_rewrite_induction_scan_free@1.3 expected fail  got fail         0.9 s  base case ['pass'], induction ['FAIL'], done [('UNKNOWN', '4'
   PASS  fault_sram1_rewrite_scan_free@1.3        expected fail  got fail        38.1 s  engine ['FAIL'], done [('FAIL', '2')]
   PASS  fault_sram1_rewrite_gate_busy@1.3        expected fail  got fail        22.8 s  engine ['FAIL'], done [('FAIL', '2')]
   SURVIVOR PROOFS PASS: 27 of 27 as expected
   PASS  row_reset_taint                          expected pass  got pass       306.2 s  no port, SRAM pin or clock-gate pin tainted from any reset; 4532
   PASS  fault_row_reset_always                   expected fail  got fail        33.0 s  round 1, from no taint: reset of 1 cycles from reset register 1,
   PASS  fault_row_admit_in_fill                  expected fail  got fail       159.4 s  round 2, from the window with fill bit 0 at 0: reset cycle 3 fro

Not checked
-----------

- The step from SRAM 1's rewrite rule to the mutant's equivalence is an argument.
- Both proofs start from the zero state or from all X, and take the SRAM macro as the kit's model
  gives it: a write returns the old word.
- The taint simulation's gate rules were written for this check; their soundness rests on the
  rules in the script's header, and the check was seen to fail on one variant only.
