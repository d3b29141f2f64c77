Sequential proofs of the surviving mutants
==========================================

Sign-off's mutants check left four control mutants alive (Testbench, section "Surviving mutants").
Each one changes the next state of a single slice register, so we asked the equivalence checker
whether a slice that carries the mutant can be told apart from the original slice at its ports,
starting from reset. A proof of equivalence would mean that no test can kill the mutant. A
difference would give the input sequence that a test needs.

How the proofs were run
-----------------------

``tools/mutant_proofs.sh NAME`` copies ``rtl/`` (last changed in commit 3149c7c), applies
``tests/mutants/NAME.patch`` and synthesizes the mutated slice with the project's synthesis script.
It then proves that netlist against a reference written from the unchanged RTL. Each patch puts the
stuck value into one place only, for example entry 23 of the table or place 6 of the queue, just as
sign-off mutated one cell.

Both designs start from reset, and no register of one has to match a register of the other.
``rst_n`` is held low for four ticks of ``clk``, and after that both designs are compared at every
output and at the SRAM pins on every tick. ``clk_en`` is held high because the slice's reset
register sits behind the root clock gate. Holding it loses nothing, since a stopped clock only
repeats a state in both designs. ``scan_en``, ``test_mode`` and ``mbist_mode`` are held low. Every
other input is free, including sequences that the host and the controller never send. Because the
reference has unknowns where the write buffer is read past its end, the run lets an unknown of the
original take any value, as the equivalence check of the slice's netlist does.

Each proof had a wall budget of 900 s and four threads, and the four ran one after another on 20
December. Only exit 0 counts as a pass. The script returns the checker's exit code, counts a run
stopped by its own time-out as no answer, and refuses an exit 0 that lacks the equivalent verdict.

Outcomes
--------

=================== ========================================== ============ ========= =========
patch               mutant                                     outcome      proof     synthesis
=================== ========================================== ============ ========= =========
``release_busy``    ``slice_release`` line 120, ``busy``       no answer    773 s     9 s
``queue_entry6``    ``slice_queue`` line 374, place 6          no answer    686 s     10 s
``table_go_plain``  ``slice_table`` line 236, entry 23         no answer    693 s     10 s
``table_slot_pull`` ``slice_table`` line 416, slot 2           no answer    700 s     10 s
=================== ========================================== ============ ========= =========

None of the four proofs was decided. Each run spent its share of the budget looking for a relation
between the two designs' registers, found none by the end of that share (682 to 771 s of the
900 s), and exited with 2. None of them found a trace either. That the search met no sequence that
separates the designs proves nothing. For ``release_busy`` we expected a short difference from an
unearned release credit, and the search didn't reach one. Every run, the bad input's included,
listed 1286 registers without a partner, 256 of them the netlist's clock gates. We did not look
into the rest.

So all four mutants remain open weaknesses of the bench, with the reasons given in the Testbench
document.

Check on a bad input
--------------------

``tests/mutants/lost_credit.patch`` resets the release credits one short, which a test would see at
once. The script ran it at 18:39 with the same settings. It came out not equivalent after 53 s, the
script exited with 1, and the trace was kept in ``build/mutant_proofs/lost_credit/difference.vcd``.
In the trace, ``busy`` rises at the first edge after the reset in the mutated slice while the
original stays idle.

``make check-mutant-proof-bad`` runs it with a budget of 300 s and passes only when the proof
comes out not equivalent; it did at 19:32 (45 s), and it is part of ``make checks-bad``.

Not run
-------

No proof ran at the top level, where the slices' inputs are limited to what the top sends. No
longer budget, no other reset length and no run with registers paired by name were tried.

Proofs of the arguments under the controller's rules
====================================================

Each argument for a survivor is now an assertion at the end of its module (Testbench, section
"Surviving mutants"), so we proved the assertions rather than the mutants. A proof of the
implication closes the argument, and the assertion stays in every bench run. The equivalence
checker takes held inputs but no rule on input sequences, so these proofs ran in SymbiYosys with
Yosys and the PDR engine.

How the proofs were run
-----------------------

``tools/survivor_proofs.sh LABEL`` copies ``rtl/``, keeps the one assertion named LABEL and drops
the others, and appends the rules of ``tools/survivor_rules/LABEL`` as assumptions to the modules
whose signals they name. The slice is the top. Its clock runs ungated with ``clk_en`` held high
and ``test_mode`` low, its reset register is set on the first cycle, and ``rst_n``, ``mbist_mode``
and every other input are free after that. The two SRAMs are black boxes with free read data.
Only the logic that feeds the assertion and the rules stays.

============================ ======================================================================
assertion                    rules assumed
============================ ======================================================================
``release_credit_out``       the top returns a release credit only for a release that has already
                             left on ``rel_valid`` (a count of releases out less credits back)
``read_behind_snoop``        no read is allocated for a line while a read of the line is live, nor
                             while a DirtyEvict of it keeps its slot matching, except on the edge
                             of that DirtyEvict's GO
``dirty_go_ends_entry``      none
``slot_pull_release_apart``  none
============================ ======================================================================

Each proof had a wall budget of 900 s and ran alone on 20 December. Only a PASS from SymbiYosys
counts as proved.

Outcomes
--------

=========================== =================== ============ ========= =========================
assertion                   mutant              outcome      run time  earlier proof from reset
=========================== =================== ============ ========= =========================
``release_credit_out``      ``release_busy``    proved       54 s      no answer (773 s)
``read_behind_snoop``       ``queue_entry6``    no answer    901 s     no answer (686 s)
``dirty_go_ends_entry``     ``table_go_plain``  proved       10 s      no answer (693 s)
``slot_pull_release_apart`` ``table_slot_pull`` no answer    901 s     no answer (700 s)
=========================== =================== ============ ========= =========================

The two proofs that closed spent most of their time reading the slice. PDR itself needed about a
second. The two without an answer were stopped at the budget with no trace found. For
``read_behind_snoop`` PDR had reached frame 7 and had timed out on each of the 16 places at least
once (``7 : 0 6 51 497 1378 1167 719 588``, 395 s of its own time). For
``slot_pull_release_apart`` it had reached frame 5 after 401 s. That assertion was proved later
in its form as a step (below). So the mutants on ``busy``, on entry 23's ``go_set`` and on slot
2's ``slot_free_ready`` cannot be killed within the rules, and ``queue_entry6`` stays open.

Checks on broken copies
-----------------------

Each assertion has a patch under ``tests/cases/survivor_LABEL.patch`` that breaks its implication.
``make check-survivor-assertions-bad`` applies each one to a copy, runs the bench's random run
(seed 1) in the simulator, and passes only when the run fails with that assertion's report first.
All four did:

=========================== ======================================================== =========
assertion                   break                                                    reports
=========================== ======================================================== =========
``release_credit_out``      the credit comes back as soon as the release is read     25
``read_behind_snoop``       a snoop in the match register waits for a read of its    8
                            line allocated in the same cycle, and no queued snoop
                            resolves on the cycle after its load
``dirty_go_ends_entry``     a GO_WritePull or GO_WritePull_Drop leaves its entry     256
                            live
``slot_pull_release_apart`` a GO_WritePull sets the release flag with the pull flag  733
=========================== ======================================================== =========

On the last copy the bench itself passed, and only the assertion failed the run. The bench never
allocates a read for the line of a queued snoop, so the break for ``read_behind_snoop`` had to
make its own case out of the random run's reads that meet a snoop in the match register.

The same target proves ``release_credit_out`` on the first broken copy with a budget of 300 s and
passes only on a counterexample. It found one after 34 s. The proof on the broken copy for
``dirty_go_ends_entry`` found one after 19 s, with a trace of 9 steps.

With the assertion written as a step from the slice's first reset (below), the default engine
took 546 s to find the trace in one CI run of 21 December and found none within 1,200 s in another
of 22 December. The target now runs that proof with k-induction (``SURVIVOR_ENGINE=smtbmc``,
budget 600 s), whose base case checks every trace from reset up to 20 steps: it found a trace of
7 steps in 5 to 10 s. On the unbroken RTL the same engine passed the base case to 20 steps in 7 s and
gave no answer in the induction within a budget of 120 s, so the bad case fails for the break
alone.

The assertions leave the slice's netlist unchanged. The slice synthesized with and without them
gave the same netlist byte for byte (25,174 cells, 7,873 flops), the same register record and the
same reference for the equivalence check. With them, all thirteen runs of the bench passed in the
simulator with no report from an assertion, both before and after the bench's commit dd3a636. So
did sign-off's design, bench and coverage checks of both levels.

Two assertions written as steps
-------------------------------

Sign-off's netlist simulation of the top runs each bench run from three random states, with the
slices simulated from their RTL. It stopped 36 of its 48 runs on ``slot_pull_release_apart`` at
the second clock edge, before the first reset had reached the slice, because a random state has
some slot with both flags set. ``release_credit_out`` states a rule of the same kind. Both are
therefore written as a step, from a state that keeps the rule to a next state that keeps it. From
reset, where both rules hold, the step fails at exactly the edge at which the rule would first
fail, so the bench checks the same thing, and a random state that breaks the rule before the first
reset is not reported. Sign-off's netlist simulation of the top then passed all 24 items (23:09),
the slice's netlist stayed the same byte for byte, the thirteen runs passed, and
``make check-survivor-assertions-bad`` passed again. ``release_credit_out`` in this form was
proved again in 19 s (23:13), and ``slot_pull_release_apart`` in this form was proved in 781 s
(23:13 to 23:27), where the rule on every state had found no answer in 900 s.

Not run
-------

No proof ran at the top level. No other engine, no k-induction with invariants of our own and no
longer budget were tried for the two proofs without an answer. The rules assumed were taken from
the arguments and were not checked against the cache controller's specification.
