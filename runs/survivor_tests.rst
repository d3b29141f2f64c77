Tests for the slice's surviving mutants
=======================================

Sign-off's mutants check of the slice, in the slice's whole run of 21 December (21:08 to 21:21),
left six mutants alive. Four were drawn from all the slice's logic and two from its control logic:

====== ======= ======================================= ========================================
mutant draw    place in the RTL                        change
====== ======= ======================================= ========================================
8      all     ``slice_table`` line 278, entry 0       ``entry_cached[0]`` inverted in
                                                       ``!go_set && entry_cached[i]``
12     all     ``slice_queue`` line 103, place 15's    the function's result after slot 12
               ``ready_next``                          stuck at 1
19     all     ``slice_queue`` line 425, place 8       ``!fields_load`` stuck at 1 in
                                                       ``forward_load``
23     all     ``slice_queue`` line 442, place 9       ``!fields_load`` inverted in the hold
                                                       term of ``queue_entry``
100    control ``slice_queue`` line 424, place 7       ``!resolved_next[k]`` inverted in
                                                       ``fields_load``
105    control ``slice_queue`` line 427, place 15      ``!resolved_next[k]`` inverted in
                                                       ``update``
====== ======= ======================================= ========================================

The report names ``u_queue.queue_entry`` for mutant 23 without a place. The mutated netlist that
sign-off kept beside its report inverts the term only for place 9 (the AND gate fed by
``queue_entry[9]``), and the netlist also showed which choice of ``pick_slot`` mutant 12 forces.
Each mutant now has a patch under ``tests/mutants/`` (``survivor_table_cached0``,
``survivor_queue_ready15``, ``survivor_queue_forward8``, ``survivor_queue_entry9``,
``survivor_queue_fields7`` and ``survivor_queue_update15``). It makes the one change, guarded by
the loop index so that only the named entry or place changes, and applies with ``patch -p1
--fuzz=0`` to a folder that holds ``rtl/``.

Three mutants killed
--------------------

Mutants 23, 100 and 105 all change how a held snoop's queue place follows the request entry of
its line. Mutant 100 stops place 7 from taking allocations while its snoop is unresolved, and
mutant 105 drops the same updates at place 15 by leaving them out of the enable. Either place
then keeps a request entry after that entry has been allocated again to another line. Mutant 23
makes place 9 merge a new entry number into the old one bit by bit instead of replacing it. The
locked bench never reallocates the entry that a held snoop remembers, so none of this was seen.

The new bench ``survivors_tb`` in ``tests/bench/`` has one case, ``stale_entry``. In an empty
slice it allocates a RdOwn of line L in entry 4 and a RdOwn of another line in entry 12, both
with GO-E, and a DirtyEvict of L in entry 16 and slot 3 with only chunk 0. A SnpInv to L is held
by the slot and remembers entry 4. Entry 4 is then completed, released and allocated to a third
line, again with GO-E. Finally GO_WritePull_Drop of entry 16 and a RdOwn of L in entry 8 are
accepted in the same cycle. By the Snoops table the snoop now finds a read without a GO and gets
RspIHitI at once. A place that kept entry 4 instead waits for the third line's read, and a place
that merged 8 into 4 points at entry 12. Both reads are left open for 64 cycles after the drop,
and the bench requires every snoop to be answered within 40 cycles of the message that frees it,
the same bound as the locked bench.

The case runs at every queue place from 15 down to 0 in each of the eight slices. Snoops held by a
second DirtyEvict missing a beat fill the places below, all sent in consecutive cycles so that the
sixteenth is accepted. Going down from place 15, every place below 15 has held a snoop and been
freed before a case aims at it, so the mutated place is never first loaded from its unknown value
after reset. The bench checks through the hierarchy that the snoop is held at the intended place,
and that the drop and the read were accepted in the same cycle. Both are checks of the setup only.
Every response, line and release goes through the locked reference model and scoreboard.

``make bench-survivors`` runs the case on ``rtl/`` and passes only on ``BENCH PASS`` with a clean
exit. ``make bench-survivors-bad`` applies the three patches to copies of ``rtl/``, refusing fuzz
and offsets, and passes only when each run fails and its first error is a late answer at the
mutated place of slice 0::

  BENCH ERROR stale_entry slice 0 place 9: cycle 627: late: snoop UQID 05a to line 1000000000d0 accepted at 562, answerable since 586 (expected 00100), has no response after 40 cycles
  BENCH ERROR stale_entry slice 0 place 7: cycle 785: late: snoop UQID 06b to line 100000000110 accepted at 720, answerable since 744 (expected 00100), has no response after 40 cycles
  BENCH ERROR stale_entry slice 0 place 15: cycle 105: late: snoop UQID 00f to line 100000000010 accepted at 40, answerable since 64 (expected 00100), has no response after 40 cycles

Each mutated copy fails in all eight slices. On these copies the RTL's own ``read_behind_snoop``
assertion also reports the place one cycle after the drop, so the simulator exits with 1 there as
well.

Three mutants that stand
------------------------

Mutant 8 can't change any output from reset, whatever the inputs. ``entry_cached`` is only read
through ``entry_hold``, which also needs the entry live, not dirty, with its GO flag set and its
completion flag clear. The GO that sets the GO flag loads the cached flag from the GO on the same
edge, in the mutant as in the original. After that edge the entry's flags load again only on a
completion, which sets the completion flag, on the entry's end, on its release, on a new allocation
or in a reset. A release is taken only for an entry that has already ended, and an allocation of a
busy entry is refused. So wherever the inverted flag differs, ``entry_hold`` is already low, until
the next allocation clears the GO flag and the next GO reloads the cached flag.

Mutant 19 ORs the match register's forwarding slot into place 8's slot when a held snoop is
loaded. That slot is set only for a slot of the line that is both live and ready to forward. A
snoop is held only when the live slot of its line is missing a beat, or when the line has no live
slot. So the mutant can act only with two live slots for one line, which the cache controller
never allocates (Snoop responder interface, section Snoops) and the reference model reports as a
broken rule. Even then the original's slot number is already an OR of both slots, and the mutant
changes it only with a DirtyEvict of the same line allocated in the snoop's cycle.

Mutant 12 is visible at the ports, but only in timing that the interface leaves free. It lets a
resolved forward at place 15 start its read before the slot's beats are in the SRAM. A read starts
only while the write buffer holds at most one beat, and that beat is taken from the buffer when it
belongs to the line being read, so the line's data is still right. A trial of the bench on ``rtl/``
and on the patched copy made this visible. Fifteen SnpCur hits held at places 0 to 14 and a SnpInv
held at place 15, each by a DirtyEvict missing its last beat, were freed by those beats. With the
SnpInv's beat sent 4 to 16 cycles after the hits' beat, so that the hits' reads keep the SRAM port
from writing it, the SnpInv got its first chunk at cycle 87 on the mutant and 89 on ``rtl/``, after
every line of the hits in both. The traces of every transfer differed only in those two cycles, with
the same data, and both runs passed. The interface gives no latency for a held snoop, so no check
against it can tell the two apart. The trial is not part of the bench.

Proof of mutant 8
-----------------

``tools/mutant_proofs.sh survivor_table_cached0`` ran with a budget of 900 s and four threads on
a copy of the repository outside ``build/``, from 23:23 to 23:34. It ended without an answer after
694 s (exit 2). The search found no relation between the two designs' registers and no trace,
with 349 registers left without a partner, 256 of them clock gates. That proves nothing.

We then proved the argument itself. A scratch copy of ``rtl/`` got a shadow of the mutated flag
at the end of ``slice_table``, loaded under entry 0's own enable, and one assertion::

  always_ff @(posedge clk) begin
    if (g_entry[0].update) begin
      cached0_mutant <= (g_entry[0].go_set && go_cached) || (!g_entry[0].go_set && !cached0_mutant);
    end
  end

  cached0_shadow: assert property (@(posedge clk) disable iff (reset)
      entry_live[0] && !entry_dirty[0] && entry_go[0] && !entry_done[0] |-> cached0_mutant == entry_cached[0])

``tools/survivor_proofs.sh cached0_shadow`` on that copy proved it in 8 s (23:39), with no rule of
the controller assumed and every input but the clock enable and test mode free after the first
cycle. Nothing that sets the shadow's load or value reads ``entry_cached``, so the mutated slice
follows the original in every other register, and ``entry_cached`` feeds nothing but
``entry_hold``. The mutant is therefore equivalent. The same copy with ``go_cached`` inverted in
the shadow's load gave a counterexample in 13 s. Neither copy is kept, since the assertion would
have to live in ``rtl/``.

Checks on bad inputs
--------------------

Besides the three mutants, each check of the bench of its own was seen to fail once on a scratch
copy that is not kept. A copy of the RTL whose queue takes the highest free place failed the
place check in every case. A copy of the bench that sent the read one cycle after the drop failed
the same-cycle check. A copy that sent a completion for an entry already released failed on the
count of malformed messages (128 of class 2). Mutants 8, 12 and 19 pass the bench.

Runs
----

All runs were made on 21 December with the simulator limited to four threads and the output
folder outside ``build/``:

=============================== ============ ================================================
run                             wall time    result
=============================== ============ ================================================
``make bench-survivors``        1.1 s        pass, 128 cases, 10,013 cycles, worst answer 22
                                             cycles after its freeing message
``make bench-survivors-bad``    2.7 s        pass, three copies fail as expected, each at
                                             10,517 to 10,525 cycles
=============================== ============ ================================================

Before and after:

====== ================================= ==================================================
mutant sign-off's mutants check (21:21)  now
====== ================================= ==================================================
8      survived                          stands, equivalent (argument proved in 8 s)
12     survived                          stands, changes only a held snoop's latency
19     survived                          stands, needs two live slots for one line
23     survived                          killed by ``stale_entry`` at place 9
100    survived                          killed by ``stale_entry`` at place 7
105    survived                          killed by ``stale_entry`` at place 15
====== ================================= ==================================================

Not run
-------

Sign-off's mutants check was not run again, so the new bench's effect on its counts is not
measured, and sign-off does not run this bench. The bench was not run in Verilator. No proof was
tried for mutants 12 and 19, since a proof with every input free would only find the timing
difference or the broken rule described above.
