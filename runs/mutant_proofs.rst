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
