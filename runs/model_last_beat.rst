Pipeline model with the last-beat forwarding
============================================

The pipeline model now holds the slice as the functional ECO patches it. A snoop that resolves
from the match register with a forward starts its read on that edge without waiting for the
slot's SRAM writes, but only while the write buffer holds at most one beat. Each row capture takes
the beat at the buffer's head in place of the SRAM row when that beat is the line's slot and the
row's chunk. A read that cannot start at once is queued and waits for both rows to be written, as
in release 1.1, and the release rule is unchanged.

To hold this exactly, the model's SRAM port was rebuilt after the RTL. A read holds the port on
its start edge and the next, captures its rows on the two edges after the start, and a new read
may start on the edge that captures row 1. There are two line buffers, and a slot holds a snoop
until both beats are accepted rather than written. The controller now sends the two beats in
either order, so that chunk 0 can be the last one.

The data check is an assertion at every capture. Each DirtyEvict takes the next allocation number
of its slot, each beat carries slot, chunk and number, and every read keeps the number that its
snoop matched. A captured row must be that allocation's beat for the row's chunk, so a stale row
of the slot's previous line, a newer allocation's row or another slot's beat fails.

Runs
----

All runs were made with rumur 2025.02.02, 4 verifier threads, on the shared 15-core machine with
a load average between 3 and 18. The broken models' figures and traces are those of the first
run of ``make model-broken``. A second run stopped after other numbers of states on the same
assertion.

=========================== ====================== ============ ============= ======== ==================
run                         model                  states       rules fired   time     result
=========================== ====================== ============ ============= ======== ==================
``make model``              messages               6,225,317    35,492,632    112 s    no error
``make model``              pipeline               5,832,628    17,418,948    78 s     no error
``sh model/run.sh --wide``  pipeline_wide          16,177,848   50,257,884    207 s    no error
``make model-broken``       pipeline_no_forward    212,766      467,606       2 s      fails on the data
``make model-broken``       pipeline_two_beats     3,961,189    10,541,986    39 s     fails on the data
``make model-broken``       model_early_read       18,804       62,568        0 s      fails as before
``make model-broken``       model_no_bypass        9,559        14,165        0 s      fails as before
=========================== ====================== ============ ============= ======== ==================

``make model`` took 4 min 25 s at a load average of 3 to 7, building both verifiers (about 75 s)
included. Two other runs took 3 min 52 s and 5 min 13 s, the second at a load average of 11 to 18,
which is over the five minutes. ``make model-broken`` took 3 min 47 s and 4 min 52 s. Every cover
of the correct runs was reached. The order, ownership, bogus and progress checks of release 1.1
pass unchanged.

==================================== =============== ================
pipeline model                       release 1.1     with the ECO
==================================== =============== ================
states                               3,854,820       5,832,628
rules fired                          11,192,812      17,418,948
time                                 44 s            78 s
line buffers                         1               2
beat order                           chunk 0 first   either
==================================== =============== ================

Broken models
-------------

``model/run.sh --broken`` edits one line of a copy of ``model/pipeline.m`` for each broken model
and fails if the edit changes any other number of lines. Both copies stopped on "line read
returns a row that is not the matched allocation's beat". Cycles are those of the slice's inputs,
and each line lists the snoop, the GO and the controller's message driven in that cycle.

``pipeline_no_forward`` takes every row from the SRAM::

  cycle 1: NoSnoop, NoGo, RdAnyEntry1Line1
  "host grants a read", e: 1, state: StateE
  cycle 2: NoSnoop, GoEntry1, NoRequest
  "controller writes the line", l: 1
  cycle 3: NoSnoop, NoGo, EvictEntry0
  cycle 4: NoSnoop, NoGo, Chunk1Entry0
  cycle 5: SnpInvLine1, NoGo, Chunk0Entry0
  cycle 6: NoSnoop, NoGo, NoRequest
  cycle 7: NoSnoop, NoGo, NoRequest
  cycle 8: NoSnoop, NoGo, NoRequest

The SnpInv is matched at edge 6, as chunk 0 enters the write buffer and chunk 1 is written. Its
read starts at edge 7 with one beat buffered, and row 0 is captured at edge 8 from the SRAM, which never held
that allocation's chunk 0. As a bench case: RdOwn A in entry 1 at t, GO-E at t+1, DirtyEvict A in
entry 0 at t+2, chunk 1 at t+3, SnpInv A and chunk 0 at t+4. Expect RspIFwdM and A's line with
chunk 0 from t+4 and chunk 1 from t+3.

``pipeline_two_beats`` starts the match register's read with two beats buffered. It needs the
third snoop of ``--wide``, because with two snoops the port is never busy while two beats of the
matched line are buffered::

  cycle 1: SnpInvLine1, NoGo, NoRequest
  cycle 2: NoSnoop, NoGo, NoRequest
  cycle 3: NoSnoop, NoGo, NoRequest
  "budget renewed when idle"
  cycle 4: NoSnoop, NoGo, RdAnyEntry0Line0
  "host grants a read", e: 0, state: StateE
  cycle 5: SnpCurLine0, GoEntry0, NoRequest
  "controller writes the line", l: 0
  cycle 6: SnpInvLine0, NoGo, EvictEntry1
  cycle 7: NoSnoop, NoGo, Chunk0Entry1
  cycle 8: NoSnoop, NoGo, Chunk1Entry1
  cycle 9: NoSnoop, NoGo, NoRequest
  cycle 10: NoSnoop, GoEntry1, CompleteEntry0
  cycle 11: NoSnoop, NoGo, NoRequest
  cycle 12: NoSnoop, NoGo, RdAnyEntry0Line1
  "host grants a read", e: 0, state: StateE
  cycle 13: NoSnoop, GoEntry0, NoRequest
  "controller writes the line", l: 1
  cycle 14: NoSnoop, NoGo, EvictEntry1
  cycle 15: NoSnoop, NoGo, Chunk1Entry1, data granted
  cycle 16: SnpInvLine1, NoGo, Chunk0Entry1
  cycle 17: NoSnoop, NoGo, NoRequest, data granted
  cycle 18: NoSnoop, NoGo, NoRequest
  cycle 19: NoSnoop, NoGo, NoRequest

Line 0 (A) leaves three reads in the queue: the SnpCur's forward (RspVFwdV at edge 10), the
SnpInv's forward (RspIFwdM at edge 11) and the bogus pull of the GO_WritePull of cycle 10. The
grants of cycles 15 and 17 free one line buffer each. The pull starts at edge 16 and captures
row 0 at edge 17, so neither edge writes, and line 1's chunk 1 and chunk 0 (accepted at edges 15
and 16) are both buffered when its SnpInv is matched at edge 17. The broken copy starts that read
at edge 18, on the pull's row 1 edge, and captures row 0 at edge 19 from the SRAM, behind chunk 1
at the buffer's head. The SnpInv of cycle 1 misses and is not needed. As a bench case, with t at
cycle 4: RdOwn A in entry 0 at t, SnpCur A with its GO-E at t+1, SnpInv A with DirtyEvict A in
entry 1 at t+2, chunk 0 at t+3, chunk 1 at t+4, GO_WritePull for entry 1 with the completion of
entry 0 at t+6, RdOwn B in entry 0 at t+8, GO-E at t+9, DirtyEvict B in entry 1 at t+10, chunk 1
at t+11, SnpInv B and chunk 0 at t+12, one line granted at t+11 and one at t+13. Expect
RspVFwdV and RspIFwdM with A's line, a bogus pull, and RspIFwdM for B with chunk 0 from t+12
and chunk 1 from t+11.

The correct model found no counterexample, so these two are the only new bench cases.

Not checked
-----------

* At these sizes a ready pull never takes the port from the match register's read, and a beat of
  another slot is never at the buffer's head when a read starts at once. Neither cover was reached,
  even with ``--wide``, so both were left out of the model.
* The wide run is not part of ``make model``, which it would take past five minutes.
* ``make model`` is within five minutes only while the machine is lightly loaded.
* The message model was not changed. It holds the order rule by treating a beat as one message
  that writes its chunk, so a beat that takes effect before the snoop's lookup is seen, but its
  source does not state the rule in a comment.
* The bench cases above were not run in the simulator here.
