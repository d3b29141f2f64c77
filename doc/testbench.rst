Testbench
=========

The testbench ``snoop_tb`` drives the responder, instantiated once as ``dut``, from models of the
host, the cache controller and an AXI4-Lite master, and checks every output against a
transaction-level reference model written from the Snoop responder interface. It runs in
Verilator (``--binary --timing``) and in the four-state simulator, with the clock period taken
from ``+period_ns``.

Structure
---------

Every bench action happens at the falling edge of ``clk``: the bench samples the outputs, drives
the inputs and output readies for the coming rising edge, and works out which transfers that edge
makes. Accepted messages go to the reference model in the order of the Snoop responder interface
(updates of a cycle first, then held snoops, then that cycle's snoop). The model predicts each
response, each line of data (UQID, chunks in order, ``bogus``), each release and the five error
counters. The scoreboard accepts responses for different lines in any order, responses for one
line only in snoop order, and the two outcomes that the interface leaves free for a snoop held for
a missing chunk and a GO_WritePull. The host sends no GO for a line with a snoop unanswered, and
drops a DirtyEvict only after a forward. The controller reuses an entry or slot only after its
release, sends both beats of every DirtyEvict, and keeps the completion rule.

Register values are checked against the Registers table's literals, never against the RTL
package, so a wrong reset value in the RTL fails ``registers``, ``resets`` and ``wake``.

A decision beyond the interface's text is checked: once a GO_WritePull or GO_WritePull_Drop is
accepted, the slot answers no snoop, and a cached request for the line holds the snoop. Two
bounds of the bench's own are checked too. A held snoop must be answered within 40 cycles of the
message that frees it, with every output ready. A pull that becomes ready while ten forwards of
its slice wait behind a stopped D2H Data may leave after at most six of them, since the slice and
the top together buffer about four lines and the pull then takes its turn after one.

Runs
----

=============================== ===========================================================
run                             checks and figures
=============================== ===========================================================
``+test=workload``              full load, half dirty hits dropped after the forward;
                                ``snoop_rate_pct``, ``data_rate_pct`` (97 or more)
``+test=latency``               one plain snoop and one dirty hit per slice, each from a
                                stopped clock; ``rsp_latency_cycles``, ``data_latency_cycles``
                                (6 and 9 at most); then the wake-ups below, with
                                ``last_beat_data_cycles``
``+test=quarter``               a snoop every fourth cycle, dirty hits and misses in turn,
                                a write-back beat two cycles after each snoop;
                                ``quarter_*_rate_pct`` (24% to 26% on the exact counts)
``+test=idle``                  a burst, then 1500 idle cycles; slice clocks off, no output;
                                each slice's clock on for ``HYSTERESIS`` idle cycles, with 48,
                                2 and 0
``+test=resets``                core reset in traffic with accesses at R+4; register reset in
                                traffic; both together; core reset with slices gated
``+test=registers``             every register, strobes, SLVERR, DECERR, COMMAND once
``+test=errors``                every malformed class counted exactly, in consecutive cycles
                                and from several slices in one cycle; ``ERR_CQID`` saturated
                                at ``0xFFFF`` by 65,540 errors, then cleared
``+test=backpressure``          random traffic with random readies on the three outputs
``+test=mbist``                 memory test in traffic, traffic again, results kept
``+test=directed``              the directed cases below, then the queue cases in every slice
``+test=random +seed=N``        random mixed traffic, every output checked
``+test=wake``                  every slice woken from a stopped clock by each message that
                                can reach it, with CTRL at its reset value;
                                ``wake_rsp_latency_cycles``, ``wake_data_latency_cycles``
                                (6 and 9 at most); a snoop in its line's last beat's cycle
                                and a cycle after it, 9 cycles exactly, clock stopped and
                                running, the worst same-cycle case as
                                ``last_beat_data_cycles``; a beat after the snoop, held
=============================== ===========================================================

Every run prints ``FIGURE cycles`` and its cycle budget, and ends with ``BENCH PASS`` or
``BENCH FAIL``. ``+trace`` prints every transfer.

The bench script runs all thirteen runs. Sign-off's bench takes at most twelve, so it runs every
run but ``wake``, and the wake-ups reach sign-off's netlist simulations and mutants through
``latency``.

Test plan
---------

================================ ==================================================== ==============
finding or case                  test                                                 run
================================ ==================================================== ==============
R1                               full load with every forward also pulled             directed
R2                               snoop meets a DirtyEvict with two and with one beat  directed
R3                               GO_WritePull and SnpInv in three orders              directed
R4                               GO-E then snoop, each read opcode                    directed
R5                               latency from stopped clocks, core reset when gated   latency, resets
R6                               completion before and after the GO                   directed
R7                               both resets together, AXI access in a core reset     resets
R8                               counters with consecutive and same-cycle errors      errors
R9                               MBIST in traffic, new data afterwards                mbist
go_snoop_same_cycle              GO with state E, S, I and a snoop in one cycle        directed
pull_snoop_same_cycle            pull and snoop in one cycle                          directed
snoop_then_pull                  snoop then pull; held snoop racing a pull            directed
held_snoop_then_snoop            second snoop after a held forward                    directed
drop_during_snoop_read           drop and reuse of a slot while its data waits        directed
pull_before_chunks               pull before the beats                                directed
rdownnodata_snoop                RdOwnNoData holds snoops until completion            directed
read_after_evict_before_go       new read after a dropped DirtyEvict                  directed
go_then_snoop                    as R4                                                directed
RdCurr                           completion without GO frees the entry                directed
queue_fill                       16 held snoops of five kinds, freed a place at a     directed
                                 time; completions whose unused fields name a held
                                 line and slot; a write-back dropped under a held
                                 snoop
queue_fill_slots                 16 snoops held for missing chunks, freed out of      directed
                                 order
forward_rsp_stopped              dirty hits at queue places 0 to 14 while D2H Resp    directed
                                 is stopped, D2H Data flowing or stopped
pull_turns                       a pull behind ten waiting forwards of its slice      directed
all_queues                       14 held snoops in every slice at once, then the      directed
                                 ingress stopped for all slices
R13                              every slice woken by each message that can reach it  wake, latency
                                 with ``HYSTERESIS`` 0, a snoop to the line in the
                                 same or the next cycle
R16                              last beat and SnpInv in one cycle, the port taken by directed
                                 a pull and a hit, the drop right after the response
                                 and the slot allocated again, D2H Data flowing and
                                 stopped
R17                              R3's three orders with the last beat in the snoop's  directed
                                 cycle
R18                              last beat in the snoop's cycle and a cycle ahead, 9  wake, latency
                                 cycles exactly; a beat after the snoop held
read_behind_snoop                a read allocated on the edge of the GO of a slot     directed
                                 that holds a snoop, in the match register and at
                                 queue places 0 to 13
last_beat_chunk0                 chunk 1 then chunk 0 with a SnpInv, so the read      directed
                                 takes row 0 from the write buffer
last_beat_two_buffered           a SnpInv that finds both beats of its line buffered  directed
                                 when the port and a line buffer come free
ctrl_reset                       CTRL reads ``0x100`` after power-on and after a      registers,
                                 register reset                                       resets, wake
hysteresis                       slice clock on for ``HYSTERESIS`` idle cycles and    idle
                                 off two cycles later, with 48, 2 and 0
saturation                       ``ERR_CQID`` stops at ``0xFFFF``                     errors
================================ ==================================================== ==============

Queue cases
-----------

A slice puts each held snoop in the lowest free place of its 16-place queue, so a case that holds
snoops in an empty slice knows the place of each, and can put a given kind of held snoop at a
given place. The queue cases run in every slice, since a fault can sit in any one copy. They
hold 16 snoops in one slice, which the snoop ingress allows only when they arrive in consecutive
cycles. Snoops that come further apart stop at 15, because ``h2d_req_ready`` then keeps a credit
spare.

``h2d_req_ready`` falls for every slice when one slice is nearly full, so the queues of all
slices can't be filled to 16 at the same time. A bench that waits for all of its snoops to be
accepted before it frees any would wait forever. ``all_queues`` therefore sends fourteen held
snoops to each slice in turn, then two more to slices 0 and 5, which stops the ingress, and
checks that everything drains once the missing beats arrive.

A hit on a written DirtyEvict while D2H Resp is stopped is answered RspIFwdM (RspVFwdV for
SnpCur) when the responses resume, as the Snoops table gives. Only a later SnpData or SnpInv to
the same, now forwarded, slot gets RspIHitI. ``forward_rsp_stopped`` checks both, at queue places
0 to 14, with D2H Data flowing and stopped.

Wake-ups
--------

At its reset value CTRL sets ``GATE_EN`` and a ``HYSTERESIS`` of 0, so a slice's clock stops a
few cycles after its work ends. Before each wake-up the bench waits until STATUS shows every
slice clock enable off. It then sends one message to one slice, and in most cases a snoop to the
message's line, in the same cycle in even slices and one cycle later in odd ones. That snoop
must see the message, so a payload that the slice loses at its first edge shows up as a wrong
response, a wrong line, a wrong release or a wrong error count, all of which the reference model
checks. Each slice is woken by every message below, by a last beat twice and by a snoop whose
line's last beat follows it, so twelve wake-ups in all.

================================ ============== ===================================================
waking message                   snoop          outcome checked
================================ ============== ===================================================
snoop to a written DirtyEvict    none           RspVFwdV (SnpCur, even slices) or RspIFwdM
                                                (SnpData, odd) in 6 cycles, the line in 9
GO_WritePull of that DirtyEvict  SnpInv         RspIHitI in 6 cycles, the pull with the GO's UQID
                                                and ``bogus`` set in odd slices
GO with state E or M, RdAny      SnpData        snoop held until the completion
allocation of a DirtyEvict       SnpData        snoop held until both beats, then RspIFwdM with
                                                the line, and the entry's CQID and tag on release
completion of a cached RdOwn     SnpInv         RspIHitI in 6 cycles, the entry's release
last beat of a DirtyEvict        SnpData (even  RspIFwdM in 6 cycles, the line with both beats
                                 slices) or     in exactly 9 cycles with the snoop in the beat's
                                 SnpInv (odd)   cycle or a cycle later, on two lines
snoop to a DirtyEvict missing    none           held until the last beat, one cycle later in even
its last beat                                   slices and two in odd ones, then RspIFwdM and
                                                the line
GO for a free entry              none           ``ERR_GO`` counts it once
completion of a free entry       none           ``ERR_CMP`` counts it once
allocation of CleanEvict         none           ``ERR_ALLOC`` counts it once
beat for a free slot             none           ``ERR_WB`` counts it once
================================ ============== ===================================================

The 6 and 9 cycles of the Latency and throughput section are stated with no earlier traffic. A
snoop accepted in the same cycle as its line's last write-back beat gets its first chunk after 9
cycles, because the slice takes a beat that has not reached the SRAM yet from its write buffer.
With the beat one cycle ahead of the snoop, the line comes in 9 as well. The bench states the two
as constants and checks them exactly, counted as that section counts latency and with every
output ready. Every slice is checked with both spacings twice: woken from a stopped clock by the
beat, and with ``GATE_EN`` clear so that STATUS shows its clock running. Before each of these
lines the slot holds a line of its own, written and then dropped or pulled, and the four beats
all differ, so a stale row of the slot or a row of another slot fails the data check. The run
prints the four figures of each slice and ``last_beat_data_cycles``, the worst of the
same-cycle ones, and the response must still come within 6 cycles. Release 1.1 waits for the
beat's SRAM write, and its bench expects 11 cycles in the same-cycle case.

A beat accepted after the snoop carries data that did not exist when the snoop came. The snoop is
then held until the beat and gets the whole line, outside the latency limit. The run checks this
with the beat one and two cycles after the snoop, in every slice, woken and with the clock
running, and prints the latencies.

The run was seen to fail on a copy of the RTL with the case ``wake_beat_payload``, in which a
slice's write-back payload register skips the edge that wakes the slice, as a clock gate near the
root of the slice's tree would. ``tests/wake_bad.sh`` applies the case to a copy of the RTL under
``build/``, runs ``wake`` in the simulator and passes only when the run fails with its first error
at a beat's wake-up. With the same fault on the snoop, GO or request payload instead, ``wake``
failed as well. Since ``HYSTERESIS`` resets to 0 and slices stop between messages, most other
runs failed on these copies too.

Slice clock hysteresis
----------------------

The idle run sets ``HYSTERESIS`` to 48, 2 and 0 in turn and sends a plain snoop to each slice
from a stopped clock. The slice goes idle three cycles after its response reaches the port, once
the response credit is back, and its enable falls a cycle later. A STATUS read samples the enable
four or five cycles after the read starts. So with the response at the port in cycle a, a read
started at a + ``HYSTERESIS`` - 4 must find the slice's clock on (for a ``HYSTERESIS`` of 4 or
more), and one started at a + ``HYSTERESIS`` + 2 must find it off. With ``HYSTERESIS`` 0 the
clock must therefore be off about seven cycles after the response.

Functional ECO cases
--------------------

The functional ECO for a snoop in its line's last beat's cycle changes the bench by a patch,
which is applied with the RTL's to a copy of the sources. Besides the wake-ups above, its
directed run adds five cases after the queue cases.

``order_last_beat`` runs R3's three orders of GO_WritePull and SnpInv with the line's last beat
in the snoop's cycle, in slices 0 to 5 with either chunk last. A GO accepted in the snoop's cycle
or before it is seen by the snoop, which gets RspIHitI, and the pull carries the line with
``bogus`` low. With the GO a cycle after the snoop, the snoop forwards the line and the pull is
bogus.

``drop_after_forward`` sends the last beat and a SnpInv in one cycle, one cycle after a
GO_WritePull of another slot and a dirty hit, so the pull and the hit take the SRAM port and the
forward waits in the snoop queue. The host sends GO_WritePull_Drop at the edge after the
response, and the controller allocates the slot to a new DirtyEvict with new beats as soon as the
release is seen. The forward must carry exactly the two beats that the snoop matched, and the new
line leaves with its own forward or pull. The case runs in every slice twice. With D2H Data
flowing, the drop reached the slice in the forward's second SRAM read in the simulator. With D2H
Data stopped behind four more forwards, which fill the line buffers of the slice and the top, the
drop comes while the forward still waits in the queue.

``read_behind_snoop`` allocates a RdOwn for the line of a snoop that a slot missing a beat
holds, in the cycle in which that slot's GO_WritePull or GO_WritePull_Drop is accepted. The
controller may do so, since it has then seen the GO. The snoop must resolve RspIHitI at once,
before the read can get a GO of its own. In every slice this happens once with the snoop still
in the match register, loaded into place 6, and then at each of the queue places 0 to 13.

The last two cases are the counterexamples that the pipeline model found against two broken
copies of itself. They run in every slice, at the end of the run, because a case placed ahead of
R1 would shift the random stream that R1's check depends on. Each message is sent in the cycle
that the model's trace gives it, counted at the slice's inputs, where every channel arrives two
cycles after the port. Before each case the slots of its lines are written with a line of their
own and then dropped or pulled, and every beat of the case differs from the others. Besides the
reference model's checks, the bench compares each forwarded line with the two beats of the
allocation that its snoop matched, so a stale row shows up as a beat of another line.

``last_beat_chunk0`` sends the beats in the order chunk 1, chunk 0, with the snoop in chunk 0's
cycle. The read then starts with chunk 0 still at the head of the write buffer and row 0 of the
slot holding the previous line.

====== =========================== ====================== ==========================================
cycle  H2D Req                     H2D Rsp                controller
====== =========================== ====================== ==========================================
t                                                         RdOwn A, entry 1
t+1                                GO-E, entry 1
t+2                                                       DirtyEvict A, entry 0, slot 0
t+3                                                       chunk 1 of A
t+4    SnpInv A                                           chunk 0 of A
====== =========================== ====================== ==========================================

The SnpInv gets RspIFwdM and A's two beats. The simulator gives the response after 6 cycles and
the first chunk after 9 in every slice.

``last_beat_two_buffered`` needs the SRAM port and both line buffers busy. Two lines of the next
slice stop in the top's output stage with D2H Data stopped, so no line of this slice is granted.
Line A then leaves two forwards and a bogus pull in the queue, and line B's SnpInv comes in the
cycle of B's second beat.

====== =========================== ====================== ==========================================
cycle  H2D Req                     H2D Rsp                controller
====== =========================== ====================== ==========================================
t                                                         RdOwn A, entry 0
t+1    SnpCur A                    GO-E, entry 0
t+2    SnpInv A                                           DirtyEvict A, entry 1, slot 0
t+3                                                       chunk 0 of A
t+4                                                       chunk 1 of A
t+6                                GO_WritePull, entry 1  completion, entry 0
t+8                                                       RdOwn B, entry 2
t+9                                GO-E, entry 2
t+10                                                      DirtyEvict B, entry 3, slot 1
t+11                                                      chunk 1 of B
t+12   SnpInv B                                           chunk 0 of B
====== =========================== ====================== ==========================================

The model names the entries of B 0 and 1. The bench can't reuse them, because the releases of A's
entries only reach the controller later. The model's trace also grants a line at t+11 and t+13.
The slice registers its grant input as it does every other input, but the model takes the grant
without that register, so the slice must see its grants at t+10 and t+12. D2H Data runs again
from port cycle t+11 for that. The grant at t+10 lets A's last read take the port at t+12, as B's
chunk 0 is buffered behind chunk 1, and the grant at t+12 frees a line buffer just as the SnpInv
to B leaves the match register. A slice that reads at once there takes row 0 from the SRAM behind
chunk 1. The SnpCur gets RspVFwdV and the SnpInv RspIFwdM, both with A's line, the pull of A is
bogus, and B's SnpInv gets RspIFwdM and B's line. In the simulator that SnpInv is queued and gets
its first chunk after 12 cycles.

Each new check was seen to fail on a bad copy of the RTL. The patches of the copies are under
``tests/cases/``. ``make bench-bad`` applies each of the three ``last_beat_`` patches to a copy of
``rtl/``, which holds the ECO's change since release 2.0, and passes only when ``latency`` fails
on ``last_beat_forward_off``, ``directed`` on ``last_beat_release_unblocked`` and ``wake`` on
``last_beat_ready_one_beat``, each with a data error. ``last_beat_two_buffered`` was seen to fail in
every slice, on row 0 of B's line, on a scratch copy whose match register reads at once with two
beats buffered. That copy is not kept under ``tests/cases/``.

=================================== ============================================================
bad copy                            result
=================================== ============================================================
release 1.1's RTL                   ``wake`` and ``latency`` fail, with the first chunk after 11
                                    cycles in all 16 same-cycle cases
``last_beat_forward_off``, the      ``wake`` and ``latency`` fail on the data check, the first
row always taken from the SRAM      chunk carrying the slot's previous line; ``directed`` fails in
                                    ``order_last_beat`` and in ``last_beat_chunk0`` in every slice
``last_beat_release_unblocked``,    ``directed`` fails already in R1. Run alone, the ECO's
a slot released while a queued      cases fail in ``drop_after_forward`` with D2H Data stopped,
forward waits                       in every slice, the forward carrying the new line's beats.
``last_beat_ready_one_beat``, a     ``wake`` and ``latency`` fail on the data check in four of
slot answers with one beat          their sixteen held cases, ``directed`` in its first case
written
``survivor_read_behind_snoop``      ``read_behind_snoop`` reports at place 6 in every slice
=================================== ============================================================

Surviving mutants
-----------------

Sign-off's mutants check of each level, run on the bench with the wake-ups and the hysteresis
checks, caught all 30 mutants over all modules and 18 of 20 in control logic, as it did on the
bench before them. It left four control mutants alive, two in each level. No test can kill them
within the cache controller's rules, because each one changes a term that the rest of the design
already implies. The slice level names its mutants inside the slice, and the top level
names the slice copy it changed.

====== ========================= =========================== ============================================ =======================
level  place                     change                      why it stands                                assertion, proof
====== ========================= =========================== ============================================ =======================
slice  ``slice_release``,        ``releasing_entry ||        A release spends its credit at the edge that ``release_credit_out``,
       line 120, ``busy``        releasing_slot ||           sets ``releasing_entry`` or                  proved (54 s)
                                 rel_valid`` stuck at 0      ``releasing_slot``, and the top returns it
                                                             only after its queue has passed the release
                                                             on, after ``rel_valid`` has fallen. So the
                                                             credit count alone keeps ``busy`` high
                                                             whenever one of the three is set.
slice  ``slice_queue``,          ``alloc_valid &&            The change loses a read allocated for the    ``read_behind_snoop``,
       line 374, place 6's       !alloc_dirty`` stuck at 0   line of a held snoop. Such a read could only no answer (901 s)
       ``entry_next``                                        matter with its GO cached while a slot still
                                                             holds the snoop, but the controller sends no
                                                             request for the line before the slot's GO,
                                                             and that GO answers the snoop RspIHitI.
top    ``slice_table``,          ``go_kind == GO_PLAIN``     A DirtyEvict's GO flag is set by its         ``dirty_go_ends_entry``,
       line 236, slice 0         stuck at 1                  GO_WritePull or GO_WritePull_Drop, which     proved (10 s)
       entry 23's ``go_set``                                 ends the entry on the same edge. Every use
                                                             of the flag needs a live entry, and the next
                                                             allocation clears it.
top    ``slice_table``,          ``slot_pull[2]`` stuck at   A slot's release flag is set by              ``slot_pull_release_apart``,
       line 416, slice 2         0 in ``!slot_pull[j]``      GO_WritePull_Drop or by the start of its     proved as a step (781 s)
       slot 2's                                              pull, which clears the pull flag on the same
       ``slot_free_ready``                                   edge, and a new pull needs a DirtyEvict
                                                             naming the slot, which can't be allocated
                                                             while the slot is. The two flags are never
                                                             set together.
====== ========================= =========================== ============================================ =======================

Each argument is checked by an assertion at the end of its module, named in the last column, for
every entry, slot or place rather than only the mutated one. ``release_credit_out`` and
``slot_pull_release_apart`` are rules on the whole state, so each is written as a step from a
state that keeps its rule. From reset the step fails at the first edge that breaks the rule, and a
netlist run from a random state is not stopped before its first reset. The assertions leave the
netlist unchanged, so every bench run checks them at no cost to the layout. None of them reported in the
thirteen runs of the bench. Release 1.1's bench never allocates a read for the line of a queued
snoop, so ``read_behind_snoop`` is only seen to hold vacuously there. The functional ECO's case
``read_behind_snoop`` does, on the edge of the slot's GO. In a copy with a print on the
assertion's condition, the condition held 120 times in ``directed`` (15 times in each slice, at
place 6 twice) and never in the other runs. Sign-off's mutants check of the ECO's slice caught 30
of 30 and 18 of 20 and left the same two survivors. The one at place 6 still stands, because the
snoop there resolves RspIHitI on the next cycle with or without the read's entry, the read having
no GO yet.

We then proved each assertion on the slice, from reset, with the cache controller's and the host's
rules that its argument uses as assumptions, and with a budget of 15 minutes each:

- ``release_credit_out`` assumes that the top returns a release credit only for a release that has
  already left on ``rel_valid``.
- ``read_behind_snoop`` assumes that no read is allocated for a line while a read of the line is
  live, or while a DirtyEvict of it keeps its slot matching, except on the edge of that
  DirtyEvict's GO.
- ``dirty_go_ends_entry`` and ``slot_pull_release_apart`` need no rule of the controller.

Three proofs closed, so the mutants on ``busy``, on entry 23's ``go_set`` and on slot 2's
``slot_free_ready`` cannot be killed by any test within those rules. ``slot_pull_release_apart``
was undecided in 15 minutes as a rule on every state and was proved in its form as a step. The
proof for ``read_behind_snoop`` was not decided, and the mutant at place 6 of the queue stays
listed as a weakness of the bench for the reason given in the table. On the ECO's sources, with its
RTL patch applied and a budget of 90 minutes (``SURVIVOR_BUDGET_S=5400 tools/survivor_proofs.sh
read_behind_snoop eco/last_beat/10_forward.patch``, 10:16 to 11:45 on 21 December), the proof
again ended without an answer. An earlier run had asked the
equivalence checker to tell each mutant from the original slice with every input free, and none of
those four proofs was decided either. The run record "Sequential proofs of the surviving mutants"
has the settings, the verdicts and the checks on broken copies.

Release 2.0's slice
~~~~~~~~~~~~~~~~~~~

Sign-off's mutants check of release 2.0's slice (its whole run of 21 December) left six mutants
alive, four drawn from all of the slice's logic and two from its control logic (run record
"Tests for the slice's surviving mutants"). Three of them change how a held snoop's queue place
follows the request entry of its line. Place 7 stops taking allocations while its snoop is
unresolved (mutant 100), place 15 leaves those updates out of its enable (mutant 105), and
place 9 merges a new entry number into the old one bit by bit (mutant 23). The locked bench never
allocates again an entry that a held snoop remembers, so the project's own bench ``survivors_tb``
runs the case ``stale_entry``. A SnpInv is held by a DirtyEvict missing a beat and remembers the
line's read in entry 4. That read ends and entry 4 is allocated to another line with GO-E.
GO_WritePull_Drop and a new RdOwn of the line in entry 8 then come in one cycle, and the snoop
must get RspIHitI at once. A place that kept entry 4, or merged 8 into it, waits instead for
another line's read (entry 4 or 12), which the bench holds open past its bound for a held snoop.
The case runs at every queue place, from 15 down, in every slice. ``make bench-survivors``
passes on ``rtl/``, and ``make bench-survivors-bad`` passes only when each of the three patches
in ``tests/mutants/`` fails first with a late answer at its own place. Both run in CI. Sign-off's
score is unchanged, since its check runs the locked bench alone.

The other three stand:

====== ============================== ====================================================
mutant change                         why it stands
====== ============================== ====================================================
8      ``entry_cached[0]`` inverted   The flag is read only through ``entry_hold``. A GO
       while entry 0 has no GO        loads it on the edge that sets the GO flag, and every
                                      later load of the entry's flags completes, ends,
                                      releases or reallocates the entry. Proved from reset
                                      with every input free (8 s, on a copy with a shadow
                                      register).
12     place 15 reads before its      The read starts only with at most one beat buffered,
       slot's beats are in the SRAM   and that beat is taken from the buffer, so only the
                                      latency of a held snoop changes (two cycles in a
                                      trial). The interface gives no latency for it.
19     place 8 ORs the forwarding     That slot is live and ready, while the snoop is held
       slot into a held snoop's slot  by a slot missing a beat or by a request, so the
                                      change needs two live slots for one line, which the
                                      controller never allocates.
====== ============================== ====================================================

The top's whole run of release 2.0 caught 29 of 30 mutants and 18 of 20 in control logic. Its
survivors are slot 2's ``slot_free_ready`` in a slice copy (the mutant above whose assertion
``slot_pull_release_apart`` is proved as a step), ``fields_load`` of place 7 stuck at 1 in the
copy ``g_column[3].g_slice[0]``, and the inverted ``sequencer_reset`` branch of the MBIST
sequencer's ``second_step``. ``survivors_tb`` passes on a copy with place 7's ``fields_load``
stuck at 1, so the stale-entry case does not kill that mutant. The last two were not studied
further.

Release 2.1's slice
~~~~~~~~~~~~~~~~~~~

Release 2.1's fair picks change the slice's expressions, so sign-off draws a different set. On
its RTL the locked bench alone catches 25 of 30 mutants over all modules (83.3%) and 18 of 20 in
control logic, one proved equivalent in each draw. The slice's and the top's sign-off
configurations therefore count the project's three own benches (``pull_port_tb``,
``survivors_tb`` with ``stale_entry``, ``starvation_tb``) as extra benches, with which the slice
catches 26 of 30 and 19 of 20. A release run counts the locked bench alone, and there the slice
stays at 83.3%, under the bar of 85%. ``survivors_tb`` reads the queue places for its setup check
only under ``PLACE_PROBES``, which make's rules set and sign-off's build does not, because
sign-off's benches may not reach inside the design.

``survivors_tb`` kills mutant 23 (place 9's ``queue_entry``, as in release 2.0) and mutant 106
(place 15's ``update``, release 2.0's 105). Mutants 9, 13 and 20 are release 2.0's 8, 12 and 19
and stand for the reasons above. Two are new:

====== ====================================== ================================================
mutant change                                 why it stands
====== ====================================== ================================================
14     the ``read_active`` term of            A freed slot is released on the edge of its
       ``slot_free_ready`` stuck at 0, so a   line's second SRAM read instead of the edge
       slot can be released while its         after. The row is read on that edge, and the
       second row is read                     controller can allocate the slot again only
                                              once the release has reached it, cycles later,
                                              so only the release's cycle changes. The
                                              interface gives no cycle for it.
98     ``entry_above`` loads on every edge,   The round-robin place also moves on edges that
       not only at a release (control)        take no release, so the pick turns while the
                                              release credits are out. Every ended entry is
                                              still reached within one turn, which the
                                              starvation bench's release case shows, and the
                                              interface fixes no order.
====== ====================================== ================================================

Pulls under snoop reads
-----------------------

Release 2.0 loads the flags of each slice table entry and each write-back slot under one clock
gate. Some of these flags change on edges that bring no message for the entry or slot: the SRAM
write of a beat, which the write buffer makes at the next free port cycle, a pull's last beat,
which leaves on a grant of the data merge, and a slot release that waits until the last forward
has read the SRAM. Finding R23 of the design review notes that a gate opened by the messages
alone misses these edges. The slot is then never released, the slice runs out of slots after as
many pulls as it has slots, a snoop held on a line being written waits for good, and the snoop
queue fills.

The locked bench can't change, so the case has a bench of its own, ``pull_port_tb`` in
``tests/bench/``. It drives the responder's ports as ``snoop_tb`` does and hands every transfer to
the locked reference model and scoreboard in the same order, so every response, line and release
is checked as in the locked runs.

Each slice first gets four DirtyEvicts in slots 0 to 3, whose lines stay written until the end.
The host then aims its snoops at one slice at a time, 48 cycles each, in turn. Apart from the
snoops to DirtyEvicts given below, nine in ten are SnpCur hits on that slice's four resident lines,
which read a whole line from the SRAM and leave it unforwarded, and the rest miss. The slice's
snoop queue therefore stays full of reads, and its beats and pulls meet a busy port. Meanwhile
the controller allocates DirtyEvicts in the same slice, at most four at a time, in slots 4 and up,
and sends both beats 1 to 17 cycles after the allocation, in either chunk order. The host pulls
each one with GO_WritePull at one of three times, chosen at random:

* 1 to 5 cycles after the allocation, mostly before the beats,
* up to six cycles after the second beat,
* up to two cycles after the response to a SnpCur or SnpData to the line itself, which is sent 1
  to 13 cycles after the allocation and held if a beat is missing. A SnpData makes the pull
  bogus, and its read of the SRAM holds back the slot's release.

Every slice takes 48 DirtyEvicts, so with 16 slots built each of the other 12 is used four times,
and allocation must go on after the slice's 32nd pull. An entry or slot is allocated again only
in a cycle after its release. Every output stays ready, because a stopped D2H Data would fill the
line buffers and leave the port free. The resident lines are pulled at the end.

Besides the scoreboard's checks, every wait is bounded. A snoop must be answered, and a line or a
release sent, within 1000 cycles of being due, or the run stops with a ``stuck:`` error. Past its
budget of 15,000 cycles the run stops with a ``time-out:`` error. At the end each slice must show
52 pulls, 52 slot releases and 52 entry releases, an allocation after its 32nd pull and a slot
allocated twice. The run ends with ``BENCH PASS`` or ``BENCH FAIL``, and prints per slice its
pulls, its snoop lines, its allocations after the 32nd pull, and the beats and pulls accepted or
sent while a snoop line of the slice was owed.

``make bench-pull-port`` runs the bench in the simulator on ``rtl/`` with seed 1 and passes only
on ``BENCH PASS`` with a clean exit. ``make bench-pull-port-bad`` applies
``tests/cases/flag_gate_messages_only.patch`` to a copy of ``rtl/``, refusing fuzz and offsets,
and passes only when the run fails with a ``stuck:`` or ``time-out:`` error first. Both run in CI,
apart from the bench script and sign-off.

These runs were made on 21 December with seed 1, each in under a second with the build:

============================================== ==================================================
sources                                        ``pull_port_tb``
============================================== ==================================================
release 1.2's ``rtl/`` (commit 4fc4002)        pass, 3086 cycles
release 2.0's ``rtl/`` (commit 34e691a,        pass, 3086 cycles, the same figures
``make bench-pull-port``)
that RTL with ``flag_gate_messages_only``      fails at cycle 1094, first on a snoop line due
(``make bench-pull-port-bad``)                 since cycle 93 (``stuck: snoop line``)
``rtl/`` at 16:52 with the beat one cycle      fails at cycle 1099, first on a pull line due
later in place of the SRAM write (trial copy)  since cycle 98 (``stuck: pull line``)
release 1.2 and ``rtl/`` at 16:52 with no      fails at cycle 1099, first on the release of slot
slot release at all (trial copies)             ``024`` due since cycle 98 (``stuck: release``)
============================================== ==================================================

In the passing runs each slice made 52 pulls and sent 106 to 167 snoop lines, allocated 12 to 16
times after its 32nd pull, and accepted 42 to 78 of its 104 beats and sent 36 to 50 of its 52
pulls while a snoop line of the slice was owed. With ``flag_gate_messages_only`` a beat's write
is lost whenever no message for its slot comes on the same edge, so already the first hit on a
resident line gets its response but never its line. The bench can't
see the SRAM port, so the copy with the late beat stands in for that check. Its enable still
opens for a beat written at the first free cycle and misses only a write held back by reads, and
the run loses one in the first DirtyEvicts of slice 1. The locked bench's ``directed`` and
``random`` runs fail on that copy as well, and ``workload`` passes.

Starvation cases
----------------

A choice that always prefers one side can hold a request back for as long as traffic comes for
the other. ``starvation_tb`` in ``tests/bench/`` drives the responder's ports as ``pull_port_tb``
does, hands every transfer to the locked reference model and scoreboard, and runs three cases in
slice 5, each from its own core reset (``+test=port``, ``pull``, ``release`` or ``all``):

* ``port``: every output ready, a dirty line A in slot 1, and from case cycle 0 a SnpCur to A in
  every cycle, so the slice starts a line read every other cycle. At cycle 300 a DirtyEvict of
  line L in slot 6, its beats at 302 and 303 and a SnpData to L at 310. The same again with the
  SnpData between the two beats, and with GO_WritePull in place of the snoop.
* ``pull``: ``d2h_data_ready`` high one cycle in eight, slots 0 to 3 churned by DirtyEvicts
  pulled at once, and at cycle 300 a DirtyEvict in slot 15, pulled with UQID ``0x7F0``.
* ``release``: ``cc_rel_ready`` high one cycle in four, RdCurr entries 0 to 3 churned, and at
  cycle 300 a completed RdCurr on entry 20 and a dropped DirtyEvict on entry 21 and slot 15.

Each awaited line or release must come within its bound from the cycle the reference model makes
it due: 200 cycles for the port and release cases and 400 for the pull case, several times the
waits that the specification's figures give (42, 32 and 112 cycles). The churn runs until every
awaited item has come and then 400 cycles more, and a case in which no churn item passes in that
time fails too, so a pass can't come from a churn that stopped. A wait past its bound stops the
case with a ``wait:`` error, and each case prints its waits and the churn items that passed
meanwhile as figures.

``make bench-starvation`` runs all three on ``rtl/``. ``make bench-starvation-bad`` applies each
of ``tests/cases/starve_port_reads_first.patch``, ``starve_pull_lowest_first.patch`` and
``starve_release_lowest_first.patch``, each of which brings back one of release 2.0's choices, to
a copy of ``rtl/``, refusing fuzz and offsets, and passes only when its own case fails first with
a ``wait:`` or ``time-out:`` error. Both run in CI. These runs were made on 22 December:

=============================== ================================================================
sources                         ``starvation_tb``
=============================== ================================================================
``rtl/`` (release 2.1)          pass, 5108 cycles: the line after 13 cycles under the SnpCur
                                stream (16 with the snoop between the beats, 11 pulled), slot
                                15's pulled line after 104, the releases of entries 20 and 21
                                and slot 15 after 19, 22 and 14
release 2.0's ``rtl/``          fails every case: L's line not within 200 cycles while 100
(commit 21d70ff)                stream lines passed, in all three variants, the pulled line not
                                within 400 while 25 churn pulls passed, entry 21's release not
                                within 200 while 48 churn releases passed
``starve_port_reads_first``     fails at cycle 537, first on L's line (``wait: port_line``)
``starve_pull_lowest_first``    fails at cycle 720, first on slot 15's line (``wait: pull_line``)
``starve_release_lowest_first`` fails at cycle 518, first on entry 20's release
                                (``wait: release_read``)
=============================== ================================================================

On release 2.0's RTL the response to L still leaves in 6 to 7 cycles, so only the line shows the
port's fault. The SnpCur stream leaves about 13 snoops waiting in the slice for line-buffer room,
and ``h2d_req_ready`` falls to one snoop in two cycles for every slice, which the specification
allows. The order of lines for snoops to one line is checked neither by the locked scoreboard nor
by this bench.

