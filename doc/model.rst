Protocol models
===============

Two Murphi models check the responder's protocol before its RTL exists. The message model
(``model/messages.m``) holds the host, the link, the responder's tables and the cache controller,
and lets every message take effect atomically in any order that the rules allow. The pipeline
model (``model/pipeline.m``) holds one slice clock edge by clock edge, with its registers, tables,
queues, write buffer and SRAM port, and drives it from a small host and controller. Both are
checked exhaustively by rumur at the smallest size at which requests collide.

``make model`` runs both and fails on any error, deadlock, cover that is never reached, or run
longer than five minutes. ``make model-broken`` applies each ``tests/cases/model_*.patch`` to a
copy of the models, and also runs two broken copies of the pipeline model that ``model/run.sh``
makes by editing one line each, and fails unless every one of them fails. The copy
``pipeline_no_forward`` never takes a row from the write buffer, and ``pipeline_two_beats``
starts the matched read with two beats buffered (at the wider size of ``--wide``). Both must fail
on the line read's data check, and an edit that no longer changes exactly its lines is reported
as an error. All runs build under ``build/model/`` with 4 verifier threads and print the fired
rules of any counterexample, one line per clock edge for the pipeline model.

What both models check
----------------------

The host keeps a directory per line (home, device or peer). It gives the line to a peer when a
SnpInv is answered, with RspIHitI or with RspIFwdM and the line. The checks are the same in both
models:

* ownership: the peer, the device's cache (E or M) and a slot that matches the line and has not
  forwarded it never hold one line at the same time
* data: every forwarded line and every pulled line that is not bogus carries the last value the
  device wrote, and after RspIHitI the peer reads memory that holds that value. The pipeline
  model also checks every line read as it captures each row (see below)
* bogus: a pulled line has ``bogus`` set exactly when a snoop forwarded the DirtyEvict's line
* order: snoops to one line are answered in the order they were accepted
* unexpected messages: every message that the Snoop responder interface counts as an error is an
  assertion, so the models show that correct traffic never produces one
* progress: the system can always finish its work without new requests or snoops

Data is one bit per line, flipped by each write of the device's cache. In the pipeline model a
beat also carries its slot, chunk and allocation number, and the SRAM rows keep what was last
written to them.

Both models hold every value relative to its line's latest value, which is kept false. After each
write of the device's cache, every copy of the line is inverted: memory, the cache, the
controller's requests, and in the pipeline model also the ingress register, the write buffer, the
SRAM rows and the line buffers. Every check compares copies of one line only, so the inversion
changes no result and leaves out no behaviour. It merges the states that differ only in the two
lines' values, which divides the state count by four (slightly less in the message model). The
values printed in a counterexample are the inverted ones. For example, memory that reads true is
one write behind the device.

Message model
-------------

Each rule is one message taking effect. The host snoops a line whenever a peer does not own it
(the snoop filter may be imprecise), with at most two snoops outstanding. It grants a read with
GO-E or GO-I and the data, which may reach the controller before or after the GO, and answers a
DirtyEvict with GO_WritePull, or with GO_WritePull_Drop once a snoop has taken the line from the
device. It sends no GO for a line while a snoop to it is unanswered, and touches no line whose
pulled data it still waits for. GOs reach the responder in the order sent, and a snoop is looked
up only after every GO for its line that the host sent before it.

The controller allocates RdAny, RdCurr and RdOwnNoData. A GO-E with the data puts the line in its
cache, where it may be written. It completes a read once the line is dropped or its DirtyEvict is
allocated, which may be before the GO arrives. A DirtyEvict allocates a request entry and a slot
at once and then writes the two chunks in either order.

The responder keeps request entries (valid, line, GO, cached, completion, has-data, no-GO,
DirtyEvict and slot) and slots (match-valid, chunks written, forwarded, pull pending, bogus, drop
pending). A matching slot decides a snoop, otherwise a request whose GO arrived cached and whose
completion has not holds it. A held snoop is looked up again after every message. A beat is one
message that writes its chunk, so a beat that takes effect before the snoop is looked up is seen
by it, and a later one holds it. This is the order rule for a beat accepted in the snoop's cycle.

======================= ==========================================================
size                    value
======================= ==========================================================
lines                   2
request entries         3 (a read, its DirtyEvict and one more request)
write-back slots        2
snoops in flight        2
GOs in flight           up to 3, in order
======================= ==========================================================

Progress is an invariant: in every state either nothing is left to do, or some message that
needs no new request or snoop can take effect. Every such message moves one request, snoop or
slot forward and none moves one back, so from every state the system reaches idle.

Pipeline model
--------------

One clock edge is one firing of the rule ``clock``, after the host has chosen what it drives
in that cycle. The stages are those of the slice:

====== =================================================================================
edge   slice
====== =================================================================================
e2     snoop, GO and controller message into the slice ingress registers
e3     the update is written into the tables, and the snoop beside it is matched with that
       update and any snoop resolving on the same edge bypassed into its match
e4     the matched snoop resolves from its match register: the response leaves, a forward
       queues its reads, a hold puts it into the snoop queue
later  SRAM port, which starts a line read or writes the oldest buffered beat on each
       edge, two line buffers, and the data merge, which grants a full line buffer on any
       edge or not at all
====== =================================================================================

The SRAM port follows the RTL. A read starts only while the write buffer holds at most one beat,
and not while a beat waits that was buffered when the last read started, which the next free
edge writes instead. A read holds the port on its start edge and the next, and captures row 0 and row 1 on the two edges
after the start. A new read may start on the edge that captures row 1, and writes take every
edge on which no read starts or captures row 0. Pulls and queued snoop reads are served in the
order they were queued, a pull once both beats of its slot are written and a snoop's read once
both rows of its slot are written, and a line buffer stays taken until the grant.

A slot holds a snoop until both its beats are accepted into the write buffer, written to the
SRAM or not. Held snoops are looked up in full on every edge, oldest first, against the tables
as the edge finds them. One snoop resolves per edge, a held one first, and a matched snoop that
finds an older held snoop for its line, or loses the edge to a held one, joins the queue. A pull
is queued once both beats of its slot are in the SRAM, and a slot is released once both beats
are in the SRAM and none of its reads is waiting or in its row 0 edge. The release after a pull
comes from its start.

The host sends a snoop, a GO and the controller one message per cycle, so a GO and a snoop, and
a GO and a completion, can meet in one cycle. The host grants a read with GO-I, GO-S or GO-E. It
may send GO_WritePull while a snoop to the line is still unanswered, which its rule forbids, so
that both orders of R3 are reached. Its other GOs keep the rule. The controller sends the two
beats of a DirtyEvict in either order.

======================= ==========================================================
size                    value
======================= ==========================================================
lines                   2
request entries         2
write-back slots        2
snoops in flight        2 (snoop queue of 2)
write buffer            4 beats, writes take the port at 2 or after one read
read jobs               4, two line buffers
new work                2 reads and 2 snoops between idle states (3 snoops with
                        ``--wide``)
allocation numbers      3 per slot
======================= ==========================================================

The budget of new work is what makes the state space finite in the busy periods. A state with
work left whose every move leaves it unchanged is reported as a deadlock.

Last write-back beat
--------------------

The pipeline model holds the functional ECO of the slice as patched after release 1.1. A snoop
that resolves from the match register with a forward starts its read on that edge, without
waiting for the slot's SRAM writes, when no read is in its row 0 edge, a line buffer is free, no
queued read or ready pull waits and the write buffer holds at most one beat, which has not waited
for a read. Otherwise it is
queued, and its read waits for both rows to be written as in release 1.1. At most one row of the
line can then still be unwritten, and it is the beat at the buffer's head, which stays there
because no write takes the port before row 1 is captured. Each capture takes the head beat in
place of the SRAM row when the head is the line's slot and the row's chunk. The release rule is
the RTL's. A slot is released after its GO_WritePull_Drop or the start of its pull, once both
rows are written and no read of it waits or is in its row 0 edge.

The data check is made at each capture, for pulls and forwards alike. Every DirtyEvict takes the
next allocation number of its slot (0 to 2), and its beats carry slot, chunk and number. A read
records the number of the allocation that its snoop matched, and the captured row must be the
beat of that allocation and the row's chunk. A row of the slot's earlier line, a row of a newer
allocation of the slot or another slot's beat fails the assertion "line read returns a row that
is not the matched allocation's beat". A released slot that no read, matched forward or buffered
beat still refers to goes back to number 0 with its rows unwritten, which keeps the numbers
small. It can only turn a stale row into an unwritten one, which fails the same check.

The covers reached by ``make model`` include these cases of the ECO:

* the read at once with the buffer empty and with the line's last beat accepted in the snoop's
  cycle, and a read held back for its line's beat, which waited for the last read
* a lone beat written ahead of a waiting read
* row 0 and row 1 taken from the write buffer, so that either chunk can be the missing one, and
  row 1 taken on the edge that writes its beat
* a snoop matched ahead of its line's last beat, held, then forwarding the line from the queue
* the read at once while another line waits for its grant, a pull and a read starting back to
  back, and each waiting behind the other in the queue
* GO_WritePull_Drop while a forward of its slot is unread, and the slot allocated again while
  the forwarded line waits for its grant (R16)

With two snoops per busy period the port never holds two beats of a line while its snoop is
matched, because only one DirtyEvict can be open and the port's other reads then belong to the
previous line. ``sh model/run.sh --wide`` runs the model with three snoops, which reaches a
snoop matching a line with both rows unwritten and a read held back only by two buffered beats.
It takes nearly two minutes with its build, and ``make model`` leaves it out to stay well within
four minutes on a busy machine.

Rules the models hold
---------------------

The models pass only with these rules. The first six belong in the Snoop responder interface,
the others in the slice's RTL.

#. RdOwnNoData gets its line owned, so its entry ends at GO and completion like a read, not at
   its GO.
#. The controller sends no new request for a line until it has seen the GO of the line's
   DirtyEvict. Then at most one slot matches a line whenever a snoop is looked up, and "the slot
   decides" is safe. The rule that a line has one live slot is not needed by the responder.
#. The controller allocates a read that can take the line owned only while another request entry
   stays free for its DirtyEvict. Otherwise reads holding modified lines in every entry could
   never complete, and their snoops would wait for ever. The message model also keeps a slot free,
   which the pipeline model does without, because slots drain without the controller's help.
#. A GO accepted in a cycle is seen by every snoop accepted in that cycle or later (D1), and the
   link delivers a GO no later than any snoop to the same line that the host sent after it.
#. A GO-S holds snoops like a GO-E, as the interface's table says. The models pass with it, and
   it agrees with the controller's completion rule, under which a shared copy is one that a snoop
   must see. D6 in the Snoop responder design plan and the slice port ``go_owned`` still speak of
   owned (E or M) and should follow.
#. A snoop held for a missing chunk and a GO_WritePull accepted while it is held are in free
   order. The snoop answers RspIFwdM and the pull is bogus, or the snoop answers RspIHitI and
   the pull carries the line.
#. The update in the ingress register is bypassed into the match on the same edge (D1).
#. A snoop matched on the edge at which another snoop resolves sees that snoop's forward. Without
   this bypass two snoops to one line both forward it.
#. GO_WritePull copies the forwarded bit with a bypass from a snoop resolving on the same edge
   (R3).
#. A slot is released only after both beats are in the SRAM and every read of it has passed its
   row 0 edge (D2). A GO_WritePull_Drop may find a beat still buffered, because a snoop forwards
   the line once both beats are accepted, and the host may drop the line right after the
   response (R16).
#. A pull reads its slot only once both beats are in the SRAM (D4).

Results
-------

The figures come from runs on 22 December 2026 with rumur 2025.02.02 and 4 verifier threads, on
the shared 15-core machine while layout and sign-off jobs ran beside them. Each load average is
the one-minute figure, sampled every 10 s during the run, and includes the run's own threads.
Times are UTC.

======================= ========== =========== ====== =======================================
model                   states     rules fired check  result
======================= ========== =========== ====== =======================================
messages                1,556,105  8,871,627   20 s   no error, every cover reached
pipeline                1,454,473  4,338,433   15 s   no error, every cover reached
pipeline_wide           4,043,238  12,547,719  43 s   no error, every cover reached
pipeline_no_forward     175,707    374,680     1 s    fails: line read's data
pipeline_two_beats      2,714,824  7,582,793   26 s   fails: line read's data
model_early_read        22,517     74,655      0 s    fails: one owner of a line
model_no_bypass         9,005      12,188      0 s    fails: one owner of a line
model_pull_keeps_memory 73,938     300,090     1 s    fails: peer reads stale memory
model_stale_evict       117,727    233,925     1 s    fails: forwarded line is not the latest
======================= ========== =========== ====== =======================================

The counts are those of ``make model``, ``make model-broken`` and ``sh model/run.sh --wide``
(started at 23:19:46, 1 min 23 s with its build) on the model with the owed write. The
wall-clock table below is from 21 December, on the model before it. The correct models give the
same counts on every run. A
broken model stops at its first error, which the threads reach after a varying number of states.
Two of the patches show that the data checks still see stale values after the inversion described
in `What both models check`_. ``model_pull_keeps_memory`` lets the host keep its old memory when a
pulled line arrives, and ``model_stale_evict`` lets a DirtyEvict carry the memory's stale value
instead of the written line. Both would pass if memory were left out of the inversion.

=========================== ========= ============== ===========
run                         started   load average   wall clock
=========================== ========= ============== ===========
``make model``              16:52:53  5.6 to 10.3    1 min 28 s
``make model``              16:57:33  7.4 to 10.5    1 min 22 s
``make model-broken``       17:32:57  6.2 to 8.7     3 min 15 s
``sh model/run.sh --wide``  16:40:20  5.3 to 12.1    1 min 46 s
=========================== ========= ============== ===========

Most of ``make model`` is spent building the verifiers, about 9 s for the message model and 40
to 50 s for the pipeline model. Before the values were inverted, the same models explored
6,225,317 and 5,832,628 states in 84 s and 67 s, and ``make model`` took 3 min 23 s in a run
started at 17:10:49 at a load average of 4.8 to 7.4. The run after it, with the inversion, took
1 min 26 s at 4.9 to 7.5. The run record "Pipeline model with the last-beat forwarding" (section
Runs) gives 5 min 13 s for the models before the inversion at a load average of 11 to 18. The
release 1.1 pipeline model, before the ECO, explored 3,854,820 states in 44 s.

The covers name the collisions that must be reached, among them a snoop held by a completion and by
a missing chunk, a completion before its GO, a GO and a snoop to one line in one cycle, a snoop one
cycle after a cached GO, GO_WritePull and SnpInv in one cycle, SnpInv resolving on the edge of its
GO_WritePull, SnpInv after GO_WritePull, a release waiting for a read, a pull waiting for a beat,
and a write taking the SRAM port from a read.

What the models leave out
-------------------------

* SnpData takes the path of SnpInv in every row of the interface's table, so both models send
  only SnpInv and SnpCur.
* The message model sends no GO-S, RdOwn and RdShared are one RdAny, and CLFlush and the clean
  evicts are not sent. The pipeline model sends neither RdOwnNoData nor evicts other than
  DirtyEvict.
* A value is one bit, so a copy two writes old would pass the data checks. Inverting a line's
  copies after each write leaves nothing out and does not change this.
* Peers never write, so the line's value changes only when the device writes it. A shared copy
  in the device's cache is not modeled, and its data is not checked.
* The top is not modeled: steering, the response merge, credits other than the write buffer's,
  and the data merge, which is one grant that may come on any edge. The response reaches the
  host at e4.
* The job queue is served in order, where the RTL picks a ready queued read or a pull by turns,
  and a queued read may start one edge earlier than in the RTL, which registers its ready bit.
  A queued read that is not ready holds back the reads behind it and the match register's read.
* At the start the SRAM holds no line, and a row stays unwritten until a beat is written to it.
  An unwritten row fails the data check like a stale one.
* At the model's sizes a beat of another slot is never at the buffer's head when a read starts
  at once, and a ready pull never takes the port from the match register's read, so those two
  branches of the RTL's selections are not reached.
* The request metadata SRAM, releases of request entries on ``cc_rel``, error counters,
  malformed messages, resets, clock gating, MBIST and latency are not modeled.
* In the pipeline model the controller sees a GO when it is accepted, gets a read's data when the
  host grants it, and never sends an allocation or completion in the same cycle as a beat.
* The pipeline model issues at most two reads and two snoops between idle states (three snoops
  with ``--wide``). With no limit it did not finish in 15 minutes.

Counterexamples and directed tests
----------------------------------

Each counterexample below was found while the models were written, by the model at that time or
by a copy with one rule removed. Each should become a directed test of the bench. Cycles count
at the top's ports, where every channel has the same depth. Line A is any line, UQIDs are the
bench's own.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - test
     - found by
     - sequence and expected result
   * - ``go_snoop_same_cycle``
     - pipeline model without the D1 bypass (``model_no_bypass``): RspIHitI while the device
       holds the line
     - Allocate RdOwn A in entry 0. In one cycle send GO with state E for entry 0 and SnpInv A.
       The snoop is held until entry 0 completes, then answered RspIHitI. Repeat with state S
       (held) and state I (RspIHitI at once).
   * - ``pull_snoop_same_cycle``
     - the same copy, first run: the line is forwarded and pulled as valid
     - RdOwn A in entry 0, GO-E, DirtyEvict A in entry 1 with slot 0, both chunks, completion of
       entry 0. In one cycle send GO_WritePull for entry 1 and SnpInv A. Expect RspIHitI with no
       data, and the pulled line with ``bogus`` low.
   * - ``snoop_then_pull``
     - pipeline model without the R3 bypass: the pull is not bogus after a forward
     - As above, but send SnpInv A at t and GO_WritePull at t+1. Expect RspIFwdM with the line
       and the pulled line with ``bogus`` high. Then allocate the DirtyEvict and send SnpInv A in
       one cycle t, the chunks at t+1 and t+2, and GO_WritePull at t+4: either pair of rule 6.
   * - ``held_snoop_then_snoop``
     - pipeline model without the bypass of rule 8: a second RspIFwdM for the same line
     - RdOwn A, GO-E. Allocate the DirtyEvict A and send SnpInv A (first UQID) at t, chunks at t+1
       and t+2, a second SnpInv A at t+4. Expect RspIFwdM with the line for the first and
       RspIHitI without data for the second, in that order.
   * - ``drop_during_snoop_read``
     - pipeline model without D2: the SRAM read of a released slot
     - RdOwn A, GO-E, SnpCur A at t (held by the read), DirtyEvict A and SnpInv A at t+1, chunks at
       t+2 and t+3, ``d2h_data_ready`` low from t. GO_WritePull_Drop at t+8. Expect RspVFwdV and
       RspIFwdM. Once the slot is released, allocate a DirtyEvict of line B into it with new
       data, then raise ``d2h_data_ready``. Both lines leave with A's data.
   * - ``pull_before_chunks``
     - pipeline model without D4: the pull sends beats never written
     - RdOwn A, GO-E, DirtyEvict A at t, GO_WritePull at t+1, chunk 0 at t+6, chunk 1 at t+10.
       Expect no pulled beat before chunk 1 is written, then the line with both chunks and
       ``bogus`` low.
   * - ``rdownnodata_snoop``
     - message model with RdOwnNoData ending at its GO: RspIHitI while the cache holds the line
       modified
     - RdOwnNoData A, GO-E, SnpInv A at the next cycle. Expect the snoop held. Send DirtyEvict A,
       both chunks and the completion. Expect RspIFwdM with the DirtyEvict's line.
   * - ``read_after_evict_before_go``
     - message model with the controller requesting a line before its DirtyEvict's GO
       (``model_early_read``): cache and slot both hold the line
     - The bench's controller keeps rule 2. RdOwn A, GO-E, DirtyEvict A in slot 0 with both
       chunks, completion, SnpInv A (RspIFwdM), GO_WritePull_Drop. Allocate RdOwn A again at
       once, GO-E, SnpInv A. Expect the snoop held until the new read completes after a
       DirtyEvict in slot 1, then RspIFwdM with the new data.
   * - ``go_then_snoop``
     - message model with snoops looked up before earlier GOs: two owners (R4)
     - RdOwn A, GO-E at t, SnpInv A at t+1. Expect the snoop held until completion.
   * - ``last_beat_chunk0``
     - pipeline model with the ECO's selection off (``pipeline_no_forward``): row 0 is read from
       the SRAM while its beat waits at the buffer's head
     - RdOwn A in entry 1 at t, GO-E at t+1, DirtyEvict A in entry 0 at t+2, chunk 1 at t+3,
       SnpInv A and chunk 0 at t+4, nothing after. The slot's previous line and both beats
       differ. Expect RspIFwdM and the line with chunk 0 from t+4 and chunk 1 from t+3, read at
       once with chunk 0 taken from the write buffer.
   * - ``last_beat_two_buffered``
     - pipeline model starting the match register's read with two beats buffered
       (``pipeline_two_beats``): row 0 is read from the SRAM behind the buffer's head
     - RdOwn A in entry 0 at t, SnpCur A with its GO-E at t+1, SnpInv A with DirtyEvict A in
       entry 1 at t+2, chunk 0 at t+3, chunk 1 at t+4, GO_WritePull for entry 1 with the
       completion of entry 0 at t+6. RdOwn B in entry 0 at t+8, GO-E at t+9, DirtyEvict B in
       entry 1 at t+10, chunk 1 at t+11, SnpInv B and chunk 0 at t+12. One line is granted at
       t+11 and one at t+13, no other. Expect RspVFwdV and RspIFwdM with A's line, a bogus pull
       of A, and RspIFwdM for B with chunk 0 from t+12 and chunk 1 from t+11, its read taken
       from the queue once both rows are written.
