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
                                (6 and 9 at most)
``+test=quarter``               every channel at a quarter; ``quarter_*_rate_pct``
``+test=idle``                  a burst, then 1500 idle cycles; slice clocks off, no output;
                                each slice's clock on for ``HYSTERESIS`` (48) idle cycles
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
=============================== ===========================================================

Every run prints ``FIGURE cycles`` and its cycle budget, and ends with ``BENCH PASS`` or
``BENCH FAIL``. ``+trace`` prints every transfer.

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
hysteresis                       slice clock on for ``HYSTERESIS`` idle cycles        idle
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
