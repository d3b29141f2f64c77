Design review
=============

Before any design work the plan was given, with the requirements alone, to reviewers who had no
part in it. They worked concrete cases through it step by step, recomputed its budgets, and
reported only faults that they could show with a failing case. Every fix below is in the Snoop
responder design plan and the Snoop responder interface.

The "covered by" column names the testbench runs (``+test=`` followed by the run's name), the
protocol models and their named cases, and the flow scripts and checks. Both models pass, with
every cover reached, as Protocol models, section Results, gives. The results of the testbench's
runs are those of the top's whole sign-off at 10:12, in which every run passed on the RTL and on
the synthesized and final netlists.

Findings on the plan
--------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 28 25 22 12

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
     - result
   * - R1
     - high
     - Full load as first defined: a snoop every cycle with half of them hitting dirty lines is
       already one beat per cycle of snoop data. If every write-back were also pulled, the pulls
       would add a second beat per cycle on a channel that carries one.
     - In the full-load workload the host answers a snooped DirtyEvict with GO_WritePull_Drop,
       so snoop data alone fills the channel. Snoop and pull data share the merge a line at a
       time. Quarter load is every channel at a quarter.
     - ``+test=workload`` (snoop and data rates at 97% or more), ``+test=quarter``,
       ``+test=directed`` (pulls and snoops together, the snoop ingress throttles and nothing is
       lost), ``+test=backpressure``
     - passes
   * - R2
     - high
     - A DirtyEvict's request entry, still waiting for its GO, and its write-back slot both match
       a snoop. One rule answers RspIHitI at once, the other RspIFwdM with the data.
     - The slot answers for its line, and the DirtyEvict's request entry takes no part in
       request matching.
     - message model, ``+test=directed`` (a snoop meets a DirtyEvict before its GO_WritePull,
       with both beats written and with one)
     - model and bench pass
   * - R3
     - high
     - GO_WritePull in cycle t and SnpInv to the same line at t+1 or in the same cycle. The snoop
       still finds the slot and forwards it, and the pull samples its bogus bit at an unordered
       edge, so the host gets both a forward and a valid write-back of one line.
     - The pull is decided at the allocation stage, in order with snoops, and clears the slot's
       match-valid bit, so a pulled slot answers RspIHitI. The bogus bit is read from the slot's
       forwarded flag when the pull starts, after the last forward that can reach the slot.
     - pipeline model with the three orders (cases ``pull_snoop_same_cycle`` and
       ``snoop_then_pull``), ``+test=directed`` for each
     - model and bench pass
   * - R4
     - high
     - GO-E for a RdOwn in cycle t and SnpInv at t+1. The GO's state needed the opcode from the
       SRAM and took effect at t+4, so the snoop still saw a request waiting for its GO and
       answered RspIHitI. The line had two owners.
     - A GO accepted in cycle t is seen by every later snoop. The GO and completion flags and
       the has-data bit are flops beside the address, written without an SRAM read.
     - pipeline model, message model (case ``go_then_snoop``), ``+test=directed`` (GO and a
       snoop on the next cycle, for each read opcode)
     - models and bench pass
   * - R5
     - high
     - A message to a stopped slice opened its clock for one edge only. The slice's registered
       ``busy`` comes back three edges later, so the snoop waited forever. Stopped slices also
       missed their reset edge at power-on and at a core reset.
     - Every message holds its slice's enable for at least four cycles. The enable flop resets
       to 1 and stays on through the reset pipeline and two cycles after, and MBIST holds it on.
     - ``+test=latency`` (one snoop to each stopped slice with ``HYSTERESIS`` at 0),
       ``+test=resets`` (core reset with slices stopped), ``+test=idle``, four-state reset run
       (``scripts/check_reset.py``)
     - bench and the four-state reset run pass
   * - R6
     - high
     - The controller gets a read's data before its GO and completes first. The entry, still
       waiting for its GO, is either stuck after the GO or freed, and the GO then dropped.
     - GO and completion are separate flags, set in either order, and the entry is freed when
       both are set. The link layer gives every H2D Rsp to the controller too.
     - message model with both orders, ``+test=directed`` (completion before the GO and after it)
     - model and bench pass
   * - R7
     - high
     - A clock divider held by the core reset either stops ``axi_clk`` through the reset, so no
       AXI flop is ever reset, or lets it run at 1 GHz, so AXI writes during a core reset break
       2 ns paths.
     - The phase comes in on ``axi_phase`` from the clock source, and nothing resets it, so
       ``axi_clk`` runs through both resets. ``s_axi_aresetn`` stays low across two ``axi_clk``
       edges.
     - ``+test=resets`` (both resets released together, core reset alone during AXI writes),
       ``+test=registers``, four-state reset run
     - bench and the four-state reset run pass
   * - R8
     - medium
     - Error pulses in two consecutive ``clk`` cycles were sampled once by ``axi_clk`` flops, and
       half of all isolated errors were lost.
     - The counters are ``clk`` flops at the top that add every slice's pulses each cycle. AXI
       reads levels, and an AXI command acts once in the ``clk`` domain.
     - ``+test=errors`` (malformed messages in consecutive cycles, and from two slices in one
       cycle, counted exactly)
     - passes
   * - R9
     - medium
     - After MBIST the match array and entry states still point at SRAM words that March C- has
       overwritten, and a later snoop forwards the data background.
     - Leaving ``mbist_mode`` runs the core reset sequence inside the block with the readies
       low. The MBIST results are kept at the top.
     - ``+test=mbist`` (MBIST entered in mid-traffic, then traffic again), MBIST simulation on
       the final netlist
     - passes
   * - R10
     - medium
     - With the 650/350 split, ``clk_en`` reaches the root clock gate about 65 ps late at the
       slow corner, because the gate's clock runs a tree depth ahead of the slice's registers.
     - ``clk_en`` gets its own budget, at most 250 ps on the top side, checked at the root gate
       as a clock-gating check.
     - slice and top constraints (``clk_en`` at 250 ps, checked at the root gate), sign-off's
       slack check of the slice, flat timing run
     - the slice's slack check passes (+55.0 ps, whole run of 13:27); flat timing (14:09)
       meets every copy's gating check by 416 ps or more, and the top's side of ``clk_en``
       takes at most 195.6 ps of its 250
   * - R11
     - medium
     - Four 88 um slices and three 12 um channels make 388 um, wider than the 370 um top that
       the plan gave.
     - The top's outline is derived from the slice's, 4w + 3c + 2m by 2h + s + 2m, with the
       slice shaped so that the top comes to 1.4 : 1.
     - ``flow/scripts/top_outline.tcl`` (derives the outline from the slice's abstract), CI
       floorplan check (``scripts/check_floorplan.tcl``)
     - outline derived, 451.44 x 322.38 um at 1.400 : 1, channels 11.718 um (see below)
   * - R12
     - medium
     - Swapping in scan flops after the floorplan adds about 0.073 um2 a flop and lifts the
       slice from 54% to about 58% before any repair.
     - Starting utilization is measured at the floorplan after the swap, and the outline is
       sized for that.
     - ``flow/scripts/floorplan.tcl`` (outline from the synthesized area after the scan swap),
       CI floorplan check (utilization of the placed slice after the swap)
     - 53.9% at the floorplan, 58.5% after repair

The first routed top came to 1.36 : 1 because its spine was widened from 40 um to about 48 um
after global routing overflowed, while the slice kept the shape it had for the 40 um spine. Both
levels now take a 50 um spine, the slice is shaped for it, and the top comes to 1.400 : 1.

Second review
-------------

The fixed plan was reviewed again in the same way, and five more cases were found. The decisions
named below are those of the Snoop responder design plan, section Protocol decisions.

.. list-table::
   :header-rows: 1
   :widths: 5 8 28 25 22 12

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
     - result
   * - S1
     - high
     - The host sends a GO-E and then a snoop for the same line, and both arrive in one flit, so
       both are accepted in the same cycle. With the snoop ordered first it found the request
       still waiting for its GO and answered RspIHitI, and the line had two owners.
     - D1. An update accepted in the same cycle as a snoop is ordered first, by a bypass from the
       slice's ingress register into the snoop's match.
     - pipeline model (case ``go_snoop_same_cycle``, and the broken copy ``model_no_bypass``
       fails), ``+test=directed`` (GO-E and a snoop in the same cycle)
     - model and bench pass
   * - S2
     - high
     - GO_WritePull_Drop freed a slot while a snoop forward still waited for its SRAM read. The
       controller allocated the slot again and wrote new beats, and the snoop forwarded the new
       line's data for the old address.
     - D2. A slot is released only when no snoop or pull read of it waits for the SRAM or uses
       it, and after GO_WritePull_Drop only once both chunks are written.
     - pipeline model (case ``drop_during_snoop_read``), ``+test=directed`` (drop while a
       forward waits, then the slot allocated and written again)
     - model and bench pass
   * - S3
     - high
     - The controller completes a RdOwn while the accelerator cache still owns the line. The
       entry is freed, and a later snoop finds nothing and answers RspIHitI for a line that the
       device owns.
     - D3. The controller completes a request only once the cache has dropped the line or its
       DirtyEvict slot has been allocated. This is a rule on the controller, written in the
       interface, which the responder does not check.
     - message model (with the controller keeping the rule), ``+test=directed`` (DirtyEvict
       allocated in the cycle of the completion, then a snoop)
     - model and bench pass
   * - S4
     - high
     - GO_WritePull arrived before the slot's second beat was written, and the pull read the
       slot at once, sending the old contents of the SRAM words as the line.
     - D4. A pending pull reads its slot only once both beats are in the SRAM.
     - pipeline model (case ``pull_before_chunks``), ``+test=directed`` (GO_WritePull before
       chunk 1 is written)
     - model and bench pass
   * - S5
     - high
     - A RdCurr entry waited for a GO that CXL.cache never sends for RdCurr, so it was never
       freed and the controller ran out of entries.
     - D5. The entry keeps a no-GO bit set at allocation and is freed at its completion. A GO
       for it is counted as an error.
     - message model, ``+test=directed`` (RdCurr completed and allocated again, GO for a RdCurr
       counted in ``ERR_GO``)
     - model and bench pass

Later findings
--------------

Two more cases came up after the reviews. The first is a variant of S5 that the message model
found. Both fixes are in the Snoop responder interface.

.. list-table::
   :header-rows: 1
   :widths: 5 8 28 25 22 12

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
     - result
   * - L1
     - high
     - RdOwnNoData ended at its GO, like a request without data. After GO-E the cache may hold
       the line and write it although no data came, so the entry was freed while the device
       owned the line, and a SnpInv answered RspIHitI for a modified line.
     - D9. RdOwnNoData ends at GO and completion, like the reads, and holds snoops between them
       when its GO arrived cached.
     - message model (case ``rdownnodata_snoop``), ``+test=directed`` (GO and a snoop on the
       next cycle, RdOwnNoData among the read opcodes)
     - model and bench pass
   * - L2
     - high
     - The device drops a clean line with CleanEvict, and the host answers with GO_WritePull.
       The block holds no data for a clean line, so the pull has nothing to send.
     - CleanEvict is refused at allocation and counted in ``ERR_ALLOC``. The device drops clean
       lines with CleanEvictNoData, a rule on the controller written in the interface.
     - ``+test=errors`` (an allocation of CleanEvict counted in ``ERR_ALLOC``)
     - passes

Review of the clock-gating change
---------------------------------

The change that followed the first full pass (the plan's section on slice clock gating and the
run record "Power of the three workloads") was reviewed in the same way, and three more cases
were found.

.. list-table::
   :header-rows: 1
   :widths: 5 8 28 25 22 12

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
     - result
   * - R13
     - high
     - A snoop or write-back beat goes to a gated slice. Its valid leaves the top's steering
       register at e1 and the payload register must load at e2, the slice's first edge. A gate
       for that register placed near the slice's clock root sees e2 about one tree depth early,
       and the 350 ps that the slice gets of the input budget does not cover it, so the payload
       is lost on every wake-up.
     - The ingress payloads load only with their valid, and their enables come from the slice's
       pins. Synthesis gives them gates of a few flops each, placed beside their flops with no
       tree below, and no gate of the slice moved toward the root.
     - ``+test=wake`` (every slice woken by each message that can reach it, with ``CTRL`` at
       its reset value) and ``+test=latency``; the clock-gating checks of every gate in
       sign-off's slack check of the slice, every mode at SS and FF
     - ``wake`` passes (80 wake-ups, responses in 6 cycles, first chunks in 9) and fails on a
       copy whose write-back payload misses the waking edge (``make check-wake-bad``); every
       gating check passed in the slice's slack check (17:40), and flat timing (17:42) met
       every root gate by +467.2 ps of setup and +161.5 ps of hold
   * - R14
     - high
     - Merging the gates and building the tree below them takes almost as much off full load as
       off quarter load, because that power runs in every full-load cycle and in 54% of
       quarter-load cycles, so the ratio stays near 45%.
     - The root's open share comes down first (``HYSTERESIS`` resets to 0 and follows only the
       slice's own activity), payloads load only with their valid (the top's queues among them),
       and gates are merged only where the removed power's quarter-load share is above the
       target, which at this outline was the top alone.
     - power runs of the three workloads on the final layouts at register reset values, with
       the tables by group and unit before and after (run record "Power of the three
       workloads")
     - quarter load 38.3% and idle 5.1% of full load (power runs 17:40 to 17:59); the aim of
       37% is missed by 1.3 points. Merged gates in the slice too reached about 37.5% in a
       trial, at a starting utilization of 52.3%, out of tolerance at the frozen outline
   * - R15
     - medium
     - Two adjacent flops under separate gates share only the tree above those gates. At FF the
       OCV over the separate tree and the skew between subtrees exceed what a direct scan link
       holds, so hold buffers grow, and paths between groups lose setup at SS.
     - The chains of both levels are stitched again once the tree stands, by clock gate first
       and location second. The hold buffers are counted by class in the run records.
     - hold at FF in shift mode in sign-off's slack check, the count of hold buffers
       (``make cell-classes``), the scan flush through every chain (``make check-scan``)
     - the slice's hold buffers fell from 2,406 to 1,479, and the top's from 3,262 to 2,504,
       its worst hold rising from +5.6 to +12.6 ps (run record "Top scan chains stitched by
       gate"); the scan flush passes through all 156 chains

Review of the functional ECO
----------------------------

The plan's section on the functional ECO after release 1.1 (Snoop responder design plan, section
Functional ECO: a snoop in its line's last write-back beat's cycle) was reviewed in the same way,
with the requirements and the rest of the plan, and six cases were found. Two of them (R16, R17)
rest on plan text that had fallen behind the specified design, whose interface already held the
rule. The plan now states both rules, and the ECO keeps them. The section was rewritten with each
fix. The results below come from runs on the ECO's sources (``make eco-sources``) and layout.
The results come from the whole sign-off runs of both ECO configurations in the clean checkout
of release 1.2 (README, section Release 1.2), whose bench holds every case named here, and from
the make targets named.

.. list-table::
   :header-rows: 1
   :widths: 5 8 28 25 22 12

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
     - result
   * - R16
     - high
     - The last beat and a SnpInv to line A in cycle t, with the SRAM port busy with a pull and
       another dirty hit, so the forward waits in the snoop queue. RspIFwdM leaves at t+6 and the
       host sends GO_WritePull_Drop at t+7. A slot freed before the forward has read it gives the
       host no data, a second response, or the next line's data under A's UQID. A check that no
       row is older than the last beat misses a newer line.
     - The release rule stands, and the plan states it. A slot is released only when both its
       rows are written, no read of it is in its second cycle and no queued forward of it waits
       (D2). The pipeline model checks that a line read returns exactly the two beats of the
       allocation that its snoop matched.
     - pipeline model (Drop while a forward of its slot is unread, then the slot allocated again
       while the forwarded line waits for its grant), ``+test=directed`` (the same-cycle case
       with the port held by a pull and another dirty hit, then the Drop right after the response
       and the slot allocated again with new data)
     - passes in the model and in sign-off's bench and netlist runs of both ECO levels; with
       ``release_blocked`` forced off (``tests/cases/last_beat_release_unblocked.patch``) the case
       fails, carrying the new line's beats (``make bench-bad``)
   * - R17
     - high
     - SnpData and GO_WritePull for A in one cycle. Had the snoop resolved from the state before
       the GO, the line would leave both as forwarded data and as valid pull data.
     - The order rule as specified replaces the plan's first draft. A GO accepted in the snoop's
       cycle is seen by the snoop, which answers as for a pulled write-back, and the pull's bogus
       bit is its slot's forwarded bit (D1, R3). The ECO leaves both as they are.
     - the three orders of R3 in ``+test=directed`` (GO_WritePull and the snoop in one cycle,
       snoop first, GO first), run again with the line's last beat in the snoop's cycle
     - passes in sign-off's bench and netlist runs of both ECO levels; with the forwarding
       select off the second order fails
   * - R18
     - medium
     - The ECO's first reason ("nothing else waits for the port") also covers a beat accepted
       after the snoop, whose row cannot be read before t+7, so the limit would be out of reach
       whichever way the fix took.
     - The limit holds for every snoop whose line's beats were all accepted no later than the
       snoop, because the order rule makes the line complete for it. A beat after the snoop is
       held data, outside the limit, and the Snoop responder interface says so (Latency and
       throughput).
     - the wake-ups of ``+test=latency`` and ``+test=wake``: the same-cycle case and the beat a
       cycle ahead at exactly 9 cycles in every slice, clock running and stopped, and a beat
       after the snoop checked as held
     - 9 cycles in both cases in all 8 slices, running and stopped, response at most 6
       (``bench_last_beat_data_cycles`` 9 in both ECO runs); the held case gives 8 to 9 cycles
       to the response and 12 to 13 to the first chunk, outside the limit; release 1.1's RTL
       fails the bench at 11
   * - R19
     - medium
     - Copying only the changed registers' cones brings in the new read condition but keeps the
       SRAM port's old schedule, whose logic ends on the SRAM's pins, so the read returns a stale
       row or equivalence fails. An added flop would be unscanned and off the tree.
     - Changed logic is found at every endpoint (register data, clock-gate enables through the
       registers' effective enables, SRAM inputs, output ports) by simulation and a SAT proof
       against the patched synthesis. The ECO adds no flop, and the comparison fails on a
       register that the release lacks. The final netlist is proved equal to the patched RTL's
       synthesis.
     - ``make eco-diff`` and ``make eco-diff-bad``; sign-off's ``equiv``, ``rtl`` and ``clocks``
       checks of the ECO slice;
       the scan flush through every chain of the ECO layout (``make check-scan-slice`` on its
       DEF)
     - 1,121 endpoints changed, among them 6 SRAM address pins, chip select and write enable, 89
       found by the proof alone, none undecided, no register added; the 97 control endpoints,
       the SRAM's pins among them, are proved fixed by tying the removed condition's net
       (``make eco-diff``), and the same net tied low is turned down (``make eco-diff-bad``);
       sign-off's ``equiv``, ``rtl`` and ``clocks`` pass on the ECO slice; the scan flush passes
       through every chain of the ECO layouts (``make eco-checks``)
   * - R20
     - medium
     - The slice's frozen table keeps every start cell's placement, but the method removes the
       old cones, so the first ECO sign-off fails, and keeping them leaves dead logic. The top's
       frozen netlist must not take in the slices' insides.
     - The ECO lists the cells it removes, the list is checked to equal the old cones, and it
       stands under ``except`` in the slice's frozen table with its reason. The top freezes only
       its own netlist, placement, base layers, pins, pin order, outline and clock tree.
     - sign-off's ``frozen`` check of both ECO configurations; ``make eco-check-cones``, and
       ``make eco-check-cones-bad``, which adds a cell that the ECO keeps to the list and must
       fail; ``make eco-frozen`` (the committed table equals the list)
     - the cone check passes on the ECO layout (8 cells, each in the fan-in of a changed
       endpoint, no released cell left driving nothing) and fails on the bad list (one cell
       listed but present); sign-off's frozen check passes at both levels, the top's against
       release 1.1's routed top database (``make eco-top-start``) with no item changed
   * - R21
     - low
     - Read against the response's stages (e0 to e6), the first beat would leave one edge behind
       the response, at 7 cycles, while release 1.1 measures 9. The ECO's aim and margin were not
       derived from the built pipeline.
     - The plan gives release 1.1's 6 and 9 cycles, puts the two extra cycles in the line buffer
       and the data merge's grant registers, and derives the ECO's aim of 9 from the built stages.
     - the latency figures of ``+test=latency`` and ``+test=wake``
     - 6 and 9 cycles in both ECO runs (``bench_rsp_latency_cycles``,
       ``bench_data_latency_cycles``, ``bench_last_beat_data_cycles``)

Review of the power recovery
----------------------------

The plan's section on the power recovery for release 2.0 (Snoop responder design plan, section
Power recovery for release 2.0) was given, with the requirements and the rest of the plan, to one
reviewer who had no part in it. Five findings were shown, and three smaller points were folded
into them. The section was rewritten with each fix. The results come from the layouts of release
2.0 and the runs named in the last column; the README gives the commit.

.. list-table::
   :header-rows: 1
   :widths: 5 8 28 25 22 12

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
     - result
   * - R22
     - high
     - A minimum input delay derived at FF (data about 110 ps after the slice pin) also governs
       hold at SS, where the same tree clocks the ingress registers about 200 ps after the pin.
       With OCV and 8 ps of uncertainty every input buffered today would fail by about 100 ps at
       SS, and repair would put the buffers back out of the slice's 350 ps. A proof by flat
       timing at FF alone would not show it, and the scan inputs come from top ports, not
       registers.
     - The launch is measured at both corners against the mean register arrival of the slice
       copy, which scales with the corner, and the smaller figure less a margin is kept: 30 ps
       for every input that a top register launches. The slice's own derates and its 8 ps hold
       uncertainty are applied once, in the slice's check. ``scan_in[*]``, ``scan_en`` and
       ``test_mode`` keep a minimum of zero, and so does ``clk_en``, whose check is at the root
       gate.
     - ``make boundary-launch`` (the figures at SS and FF); the slice's hold report by input port
       at SS and FF after the tree and before repair (``4_cts_tree_boundary_hold.txt``); flat
       timing hold at SS and FF in every mode, shift included (``make flat-timing``)
     - on release 1.2.1's layouts the earliest launch came 48.1 ps after the early register mean at
       FF and 112.1 ps at SS; with 30 ps the slice's hold buffers fell from 1,601 to 653 on the
       same netlist, 433 of them at inputs; flat timing meets hold on every path into the slices
       at SS and FF in every mode; on the first release 2.0 top it missed hold by 2.4 ps at FF on
       one top port path (``scan_in[155]`` to a top chain's first flop), which the top's hold
       recovery closed (+5.3 ps at FF in the shift mode, the worst of every mode)
   * - R23
     - medium
     - Per-entry flag gates opened by the entry's messages stay closed when a flag changes with
       no message: a beat's SRAM write, a pull's last beat on a data-merge grant, a release
       deferred until the last forward has read the SRAM. After a GO_WritePull the slot is never
       released, after 32 pulls the slice has no free slot, a held snoop waits for good and the
       snoop queue fills.
     - Each entry's gate enable is the OR of the load enables that its bits had, the SRAM-write,
       pull and release terms and the reset force included. A flag whose next state can change
       on an edge with no term of its own (a queue entry's ready, which follows its slot's
       written flags) takes its own change as its term.
     - ``make bench-pull-port`` (every DirtyEvict pulled while snoop reads hold the write-back
       SRAM port) and ``make bench-pull-port-bad``; ``make equiv-release-slice``, register by
       register against release 1.2's RTL, and ``make equiv-release-slice-bad``
     - ``pull_port_tb`` passes (52 pulls a slice, allocation going on after the 32nd) and fails on
       the copy whose slot flags' enable lacks the SRAM-write terms (a snoop line stuck from cycle
       93); the release proof passes and ends in a difference at ``slot_written0`` and
       ``slot_written1`` of all 16 slots on that copy
   * - R24
     - medium
     - Fields copied without logic between groups (a snoop's UQID and opcode from the ingress
       register through the match and egress registers) sit under gates with about 100 ps of
       separate tree each at FF. OCV, uncertainty and the skew between separately built subtrees
       come to about a flop's clock-to-output, so every such bit would need a hold buffer, which
       the trial's figures left out.
     - Such groups share a buffer low in the tree or keep leaf gates. In the built slice every
       gate of up to 32 flops drives its flops straight, below leaf buffers of the one tree, so
       neighbouring groups share the tree down to the leaf, and no group needed a leaf gate.
     - hold at FF after the tree, with the hold buffers counted by launching and capturing group
       (``make hold-groups``)
     - no hold buffer on a functional path between two gate groups (20 on scan links between
       groups, 5 within one), against 13 functional ones in release 1.2.1
   * - R25
     - medium
     - The slice trial is already at 37.6% of its full load at quarter load, and the beat-bus
       change saves four times as much at full load as at quarter load, so the 37% aim can't be
       reached with the listed changes (the block comes to about 37.7%).
     - The aim is 38% for the block, two points under the 40% limit, with each change's full-
       and quarter-load saving tabulated by level. A change that would take the block over 38%
       is kept only with a matching cut at quarter load.
     - the power runs of the three workloads on the release 2.0 layouts (``make check-power``,
       ``make power-groups``), with ratios by level and for the block, and the table of savings
       by change (Snoop responder power report)
     - 37.0% for the block at quarter load (35.9% a slice, 39.4% the top's own cells), 6.3% at
       idle; the slices' gates saved 39.7% as much at quarter load as at full load, the beat bus
       25%, the top's hold recovery 33%, and the power report tabulates every change
   * - R26
     - medium
     - The block's power figure (146.5 mW) counts each SRAM twice, by its Liberty power and by
       the 5.2 mW a slice that the limits give for IR, so a target on the top's whole figure
       (139 mW) left the top's own cells about 0.5 mW of the asked reduction. A slice target of
       4.6 mW sat above the trial's 4.25 mW before the flags were even gated.
     - Targets are set on standard cells at each level (``power_mw - macro_power_mw``): at most
       4.4 mW in a slice and 14.5 mW in the top's own cells.
     - sign-off's ``goals`` at both levels; ``make power-reconcile``, which adds sign-off's
       figure up from standard cells, SRAM Liberty power and the IR figures
     - the slice's 3.855 mW and the top's 14.159 mW meet their goals in the whole sign-off runs;
       the parts add up to sign-off's figures (14.722 = 3.855 + 5.666 + 5.200 mW for the slice,
       131.933 = 14.159 + 8 x 14.722 for the top)

Findings after release 2.0
--------------------------

Four faults were shown on release 2.0 with input sequences that keep every rule of the interface
and of the integration notes. Three are starvations in the slice, where a choice that always
prefers one side holds a request back for as long as traffic comes for the other. The fourth is a
timing check weaker than the interface promises. Release 2.1 mends all four (Snoop responder
design plan, section Throughput, and the modes in section Clocks, resets and modes). The results
come from the runs named in the last column; the README gives the commit.

.. list-table::
   :header-rows: 1
   :widths: 5 8 28 25 22 12

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
     - result
   * - R27
     - high
     - A SnpCur hit to a dirty line in every cycle keeps the slice's write-back SRAM port reading a
       line every other cycle. The last beat of a new DirtyEvict then stays in the write buffer,
       since the buffer took the port only at two beats, and the line of a snoop or pull of that
       DirtyEvict waits for as long as the stream lasts.
     - A line read that starts while the buffer holds a beat leaves the port owed to that beat,
       which the next cycle without a read writes, so a lone beat waits for one line read at most.
       Reads still start only with one beat buffered at most, and the 6, 9 and 9 cycles stand.
     - ``starvation_tb`` case ``port`` in three variants (``make bench-starvation``), and the
       patch that brings back the old rule (``make bench-starvation-bad``); the pipeline model
       with the owed write
     - the line after 13, 16 and 11 cycles under the stream; release 2.0's RTL and the patch
       never send it within 200 cycles
   * - R28
     - high
     - With D2H Data ready one cycle in eight and slots 0 to 3 pulled again and again, the pull
       pick took the lowest slot with a ready pull, so slot 15's pulled line waited while 250
       lines of the lower slots left.
     - The pull pick goes round robin over the slots with a ready pull, from the last slot whose
       pull started.
     - ``starvation_tb`` case ``pull``, and its patch
     - slot 15's line after 104 cycles; release 2.0's RTL and the patch never within 400
   * - R29
     - high
     - With ``cc_rel_ready`` high one cycle in four and entries 0 to 3 churned, the slice released
       the lowest ended entry first and a slot only when no entry release was taken, and the slot
       pick took the lowest freed slot, so entry 21's and slot 15's releases never left.
     - Entry and slot releases each go round robin from the last one released, and take turns
       while both wait.
     - ``starvation_tb`` case ``release``, and its patch
     - the releases of entries 20 and 21 and slot 15 after 19, 22 and 14 cycles; release 2.0's
       RTL and the patch never within 200
   * - R30
     - medium
     - Every sign-off mode held ``mbist_mode`` by case analysis, so no path from the port was
       timed, although the interface gives its edges exact cycles and 500 ps outside the block,
       the chip raises it with ``clk`` running, and ``port_reset`` takes it to the readies,
       valids, reset pipeline and MBIST flops without a register.
     - The memory test's constraints of both levels leave ``mbist_mode`` free, so sign-off's
       ``mbist`` mode and flat timing time its edges, with the paths that either value selects.
     - sign-off's ``slack`` in ``mbist`` at both levels; ``make flat-timing``, whose ``mbist``
       runs give the port's worst slack and fail where it is held or negative
       (``make check-flat-timing-bad``)
     - at the top, ``mbist_mode`` reaches 100 endpoints with setup +52.2 ps at SS and hold
       +24.7 ps (SS) and +28.5 ps (FF) in flat timing; at the slice, 3 endpoints with +151.1 ps
       and +28.7 and +27.7 ps in a timing session of the slice's own; sign-off's ``mbist`` mode
       passes at both levels
