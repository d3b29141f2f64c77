Snoop responder integration notes
=================================

The snoop responder is delivered as one hardened block, ``snoop_responder``, which contains eight
copies of the hardened slice ``snoop_slice`` and, inside the slices, 16 SRAMs. The top has no
memory of its own. The chip places the block once for each x16 CXL port, between that port's link
layer on its west side and the accelerator's cache controller on its east side. Ports, messages
and registers are specified in the Snoop responder interface, which these notes do not repeat.

The delivered layout is release 2.0, built from the sources alone by ``make all`` in a clean
checkout of commit 5f985f2. ``make signoff`` there, after a pull to commit ee4e557 that only
empties the pending list, signed both levels off and wrote the views listed below with ``make
views`` on 21 December at 23:37 UTC.
Release 2.0 changes the slice's outline and cells, the top's outline and both clock trees, so
every figure here was measured on release 2.0's layouts unless it says otherwise, and views of
earlier releases must not be mixed with these. Every rebuilt layout needs a new ``make views``,
and its ``MANIFEST.txt`` names the database and the time.

Outline and pins
----------------

The block is 447.984 um wide and 319.950 um high. The slices stand in two rows of four, and the
spine between the rows runs east to west at mid-height (y = 135.00 to 184.95 um, 49.95 um). The
link and cache controller pins sit in that band, so their wires reach the spine without crossing
a slice. The table is read from the block's LEF abstract. Positions are along the edge, from the
west end of the north and south edges and from the bottom of the west and east edges.

==================================================== ====== ========== ===========================
ports                                                edge   layers     position (um)
==================================================== ====== ========== ===========================
``h2d_req_*``, ``h2d_rsp_*``, ``d2h_rsp_*``,         west   M4, M6     135.1 to 184.8
``d2h_data_*``
``clk``, ``rst_n``, ``axi_phase``                    west   M4, M6, M4 160.9, 155.0, 184.9
``cc_req_*``, ``cc_wb_*``, ``cc_rel_*``              east   M4, M6     146.2 to 184.9
``s_axi_*``, with ``s_axi_aresetn``                  north  M5, M7     185.5 to 279.9
``s_axi_wdata[31:9]``, ``s_axi_wstrb[3:2]``          north  M5, M7     from 0.8, and up to 447.2
``scan_in``, ``scan_out`` of slices 1, 3, 5 and 7    north  M5, M7     within 55.4 to 438.9
``scan_in``, ``scan_out`` of slices 0, 2, 4 and 6    south  M5, M7     within 55.4 to 438.9
and bits 144 to 155
``test_mode``, ``scan_en``                           south  M7, M5     221.6, 224.5
``mbist_mode``, ``mbist_start``, ``mbist_done``,     south  M7         254.9 to 256.9
``mbist_fail``
``VDD``, ``VSS``                                     whole  M7, M8, M9 straps over the whole block
==================================================== ====== ========== ===========================

``s_axi_wdata[31:9]``, ``s_axi_wstrb[3:2]`` and ``h2d_rsp_cqid[11:8]`` are read by nothing,
because no register has a writable bit above bit 8 and CQID bits 11 to 8 are ignored on a GO. The
layout put the unread AXI bits at the corners of the north edge, and they have no arcs in the
timing views. The upper row's scan ports are on the north edge because from the south a chain's
input would pass the lower row and the spine before it reached its slice. Exact pin shapes are in
the LEF, and ``pins.txt`` beside it lists every port with its edge, layers and span.

The LEF blocks M1 to M9 over the whole block, so the chip routes nothing across it. Signals reach
the pins from outside the outline, and power comes from the bumps above.

Placement
---------

The chip holds two instances, one for each x16 port. They are the same block with the same
views, and each is wired to its own port's link layer. The pin map assumes the block is
placed unrotated, with its link layer to the west and its cache controller to the east. A
mirrored or rotated placement moves these edges. Each instance must also sit under the chip's
bump grid as described in `Power grid and bumps`_.

Clocks
------

``clk`` is the 1.0 GHz core clock. Its tree starts at the port, and the Liberty views carry the
block's insertion delay, so the chip balances its own launching and capturing flops to it:

====== ===================== =====================
corner insertion, min (ps)   insertion, max (ps)
====== ===================== =====================
SS     339.3                 413.5
TT     260.5                 323.5
FF     217.4                 277.8
====== ===================== =====================

These are the views' clock tree arcs at the smallest clock slew. In scan shift the same port
carries the 100 MHz scan clock.

The block makes ``axi_clk`` itself, with a clock gate on ``clk`` (``u_axi_gate``) that passes
every other pulse. ``axi_phase`` selects which. It must come from a flop on ``clk`` in the chip's
clock source, toggling every cycle and high in each cycle that ends on an ``axi_clk`` rising edge:

================================= ===== ===== ===== =====
``clk`` cycle                     n     n+1   n+2   n+3
================================= ===== ===== ===== =====
``axi_phase``                     1     0     1     0
``axi_clk`` rises at its end      yes   no    yes   no
================================= ===== ===== ===== =====

``axi_phase`` drives a clock gate enable, so it is timed against the gate's clock, which runs
ahead of the block's registers, and it gets 250 ps outside the block. It must never be reset,
stopped or held, in either reset or in MBIST, because ``axi_clk`` must keep running for the AXI
reset to reach its flops. The AXI master must be clocked by the same rising edges, from the same
``clk`` and phase, with its tree balanced to the block's insertion delay. No path between the two
domains is asynchronous, and the block has no synchronizer on its ports.

The Liberty views hold no generated clock. Every arc, the AXI ports' included, is related to
``clk``, so the AXI ports are checked against a 1 ns cycle at the chip unless the chip's
constraints give them the two-cycle relation of ``axi_clk``.

Resets
------

Every flop of the block has a synchronous reset or none. ``clk`` must therefore run while
``rst_n`` is low, and ``axi_phase`` must toggle as well while ``s_axi_aresetn`` is low.

``rst_n`` is the core reset, low active and synchronous to ``clk``. It clears every table, queue
and pipeline, and the MBIST results, and leaves the registers and error counters alone. It may be
low for a single edge. Let R be the first edge at which ``rst_n`` is sampled high. The block's
readies stay low up to and including R+3, and R+4 is the first edge at which a transfer can
happen. A snoop accepted before the reset is never answered, so the link layer must not wait
for its response.

``s_axi_aresetn`` is the register reset, low active and synchronous to ``axi_clk``. It must stay
low across at least two ``axi_clk`` edges. It returns the registers to their defaults and clears
the error counters, while traffic goes on.

The two resets are independent and may be asserted together or alone, in any order. Released
together, traffic starts at R+4 and AXI at the ``axi_clk`` edge after the first one at which
``s_axi_aresetn`` is sampled high. Leaving MBIST runs the core reset inside the block, with R the
first edge at which ``mbist_mode`` is sampled low.

Port budgets
------------

Each budget is the time that the chip's own path to or from a pin may take, counted from the mean
clock arrival at the block's registers. The minimum delay is 0 on every port, and hold is met at
the pin with that. Every ready and valid driven by the block comes from a flop.

===================================== ================ =========================== ================
ports                                 func and mbist   shift (``scan_clk``, 10 ns)  driver, load
===================================== ================ =========================== ================
``h2d_*``, ``d2h_*``                  400 ps, ``clk``  400 ps                      BUFx4, 5 fF
``cc_*``                              550 ps, ``clk``  550 ps                      BUFx4, 10 fF
``s_axi_*``                           900 ps,          900 ps                      BUFx4, 5 fF
                                      ``axi_clk``
``rst_n``                             400 ps, ``clk``  400 ps                      BUFx4
``axi_phase``                         250 ps, ``clk``  250 ps                      BUFx4
``test_mode``, ``scan_en``,           500 ps, ``clk``  500 ps                      BUFx4, 5 fF
``scan_in``, ``scan_out``,
``mbist_*``
===================================== ================ =========================== ================

The test ports' 500 ps in every mode, shift included, rest on the chip's test controller
registering them beside the south edge (Snoop responder interface, section Port timing). The
driver is BUFx4_ASAP7_75t_R on every input. Uncertainty is 30 ps for setup and 8 ps for hold
on every clock, with 5% on-chip variation. The modes hold the test inputs by case analysis, except
``mbist_mode`` in ``mbist``, which is left free so that its edges are timed with their 500 ps:

====== ============= =========== ==============
mode   ``test_mode`` ``scan_en`` ``mbist_mode``
====== ============= =========== ==============
func   0             0           0
shift  1             1           0
mbist  0             0           free
====== ============= =========== ==============

``h2d_req_ready`` and ``cc_wb_ready`` are high only while every slice has room for two more
snoops or beats. A run of write-back beats to one slice, or a slice full of held snoops, can
therefore stall the whole channel, and both readies rise again without any action from outside.

Rules the block relies on
-------------------------

The responder checks some messages and counts the faulty ones in its error registers, but it
relies on the following without checking them.

The cache controller must:

* allocate a request entry before it sends the request to the host
* allocate a request entry or a write-back slot only after the release of its last use has been
  transferred on ``cc_rel``
* name a DirtyEvict's slot at its allocation, in the slice of its address, and send the slot's two
  beats, each chunk once, only after the allocation has been accepted, also when the host answers
  with GO_WritePull_Drop, because the slot is released only once both chunks are written
* complete a request only once the cache no longer holds the line in a way that a snoop must see,
  which means it has dropped the line, or the allocation of the line's DirtyEvict was accepted no
  later than the completion
* complete a request whose GO has arrived within a bounded time, because a snoop to the line is
  held until then
* send no new request for a line until it has seen the GO of that line's DirtyEvict
* allocate a request that can take ownership only while another request entry of the slice stays
  free, so that the line's DirtyEvict can always be allocated
* keep at most one live request entry (DirtyEvict aside) and one live slot for a line
* drop clean lines with CleanEvictNoData, never CleanEvict, because the host may pull a
  CleanEvict's data, which the block does not hold (an allocation of CleanEvict is counted as an
  error and ignored)
* never make a completion or a write-back beat wait for a snoop's response, because a held snoop
  is answered only after them

The link layer must:

* give every H2D Rsp to the cache controller as well as to the responder
* deliver a GO no later than any snoop to the same line that the host sent after it
* hold ``valid`` and its fields until the transfer, on every channel
* take a line's chunk 0 and chunk 1 in consecutive transfers, and drop a chunk 0 taken at the
  first edge at which ``rst_n`` is sampled low or ``mbist_mode`` high, because its chunk 1 never
  follows
* accept responses and data of different lines in any order, and a snoop's response and line in
  either order

Messages accepted in one cycle on two of H2D Rsp, ``cc_req`` and ``cc_wb`` that touch the same
entry or slot take effect in either order, so neither side may rely on one order. ``h2d_rsp_ready``
is low only in reset and MBIST, so GO messages never wait on snoop traffic.

In the full-load workload, which sets the power and IR figures, the host answers a DirtyEvict
whose line a snoop has already forwarded with GO_WritePull_Drop. A host that pulls such lines
instead still gets one beat per cycle in total, because the block throttles the snoop ingress
when snoop and pull data together ask for more.

Power grid and bumps
--------------------

The block has one supply, ``VDD``, and ground, ``VSS``, with no power domains. Its mesh is on M8
and M9, with M7 vias down to the slices' M6 straps. In the LEF both nets are pins on M7, M8 and
M9, and on M9 they are full-height straps 1.6 um wide, VDD and VSS alternating every 3.2 um.

Supply comes through bumps on M9 at a 50 um pitch over the whole block. The layout flow sets out
63 bump sites, 9 columns by 7 rows, the first at (23.992, 9.975) um from the block's lower left
corner. A site is VDD where its row and column add up to an even number, which gives 32 VDD and
31 VSS in a checkerboard, and each bump feeds its own net's M9 straps under a 16 um pad. The
chip's bump grid must land on these sites.

The specification allows the block a static drop of 3% at 1.25 times full-load power from ideal
sources at its bumps, which is 2.4% at full load, 0.6% for a slice and 1.8% for the top. The drop
in the package and the bumps is outside that budget and is the chip's. Sign-off's IR check feeds
the top at the 63 bumps, VDD at 340 points under its bumps' pads and VSS at 288, and feeds the
slice over its own M6 pin shapes:

=================================== ============================== ==============================
analysis                            result                         source
=================================== ============================== ==============================
full-load power                     132.4 mW, 14.6 mW of it in     sign-off ``power``, whole runs
                                    the top's own cells and        of the slice (19:43 to 19:55)
                                    14.7 mW in each slice          and the top (20:32 to 21:05)
static drop at full-load power,     0.86% (VDD), 0.80% (VSS)       sign-off ``ir``, whole run of
top fed at the 63 bumps                                            the top
static drop at full-load power,     0.38% (VDD), 0.31% (VSS)       sign-off ``ir``, release run
slice fed on its M6 pins                                           of the slice
=================================== ============================== ==============================

The top's worst drop lies over a slice (``g_column[0].g_slice[0]`` for VDD). The two levels' drops
add up to 1.23%, against the 2.4% allowed at full load.

Idle slices stop their own clocks, so the block's current can change by the slices' share within
a few cycles when traffic starts or stops.

SRAMs
-----

Each slice holds one ``fakeram7_64x256`` (write-back data) and one ``fakeram_32x46`` (request
metadata). The platform gives them a typical Liberty view only, and the same file is loaded at SS,
TT and FF. The slice's constraints derate their cell delays by 0.90 early and 1.10 late in place
of a corner. The slice's views, and so the top's, therefore carry every path through an SRAM at
typical delay with that derate at all three corners, and those paths are estimates.

The platform has no layout for either memory either. Their cells are empty in the delivered GDS,
and the chip's GDS needs the memories' own layouts before DRC and LVS of the chip.

Scan and MBIST
--------------

For scan, set ``test_mode`` to 1, which opens every clock gate, and ``scan_en`` to 1 for shift,
with ``clk`` at 100 MHz. ``axi_phase`` has no effect then. The block has 156 chains, 144 in the
slices (18 a slice) and 12 in the top. The project's scan check on the release 2.0 layouts
(``make checks``, 20:32 to 20:53 on 21 December) counted 437 to 438 flops in each slice chain and
448 to 449 in each of the top's, against a limit of 550, and shifted a pattern through all 156.
Port bit ``scan_in[18s + i]`` feeds chain i of slice s, and ``scan_out[18s + i]`` ends it, and
bits 144 to 155 are the top's own chains. Slice s stands in column s / 2 (rounded down) from the
west, in the lower row for even s and the upper row for odd s. The chains are stitched in the
layout, at both levels again by clock gate after the clock tree, so their order is in the
delivered netlist, and the RTL has ``scan_out`` tied low.

For the memory test, raise ``mbist_mode`` with ``clk`` running and ``axi_phase`` toggling. The
functional readies and valids go low. A pulse on ``mbist_start`` runs March C- on all 16 SRAMs at
speed, in 655 cycles on the final netlists (run record "MBIST on the final netlists").
``mbist_done`` then rises and ``mbist_fail`` shows whether any memory failed. The ``MBIST`` register has one sticky bit a memory, bit 2s for the write-back SRAM of
slice s and bit 2s+1 for its request SRAM. When ``mbist_mode`` falls the block runs its core
reset and keeps the MBIST results. Snoops accepted before MBIST are not answered. The ``mbist``
constraints time this mode at 1 GHz.

Hand-off views
--------------

``make views`` writes the views of both levels from their final databases, into
``build/views/snoop_responder/`` and ``build/views/snoop_slice/``. ``make views-top`` writes the
top's alone. ``make views-slice`` writes the slice's and then brings the slice's views for the
top's flow up to date, which lays the slice out again if its netlist or constraints have changed.
Every call of ``make views`` writes the views anew from the layouts as they stand and builds a
level's layout only if it is missing. The chip needs only the top's views. The
slice's are delivered for flat timing, which reads the slice's netlist and SPEF for each copy.

=============================== ============================================ =====================
file                            contents                                     read by
=============================== ============================================ =====================
``snoop_responder.gds``         the flow's own stream-out with the slices'   KLayout, in the
                                layouts merged in (SRAM cells empty)         chip's GDS merge
``snoop_responder.lef``         outline, pins by edge and layer, VDD and     OpenROAD
                                VSS, obstructions on M1 to M9                (``read_lef``)
``snoop_responder_ss.lib``,     timing model of one corner, with the clock   OpenSTA
``_tt.lib``, ``_ff.lib``        tree inside                                  (``read_liberty``)
``snoop_responder.v``           final netlist, scan stitched, slices as      OpenSTA, simulation
                                instances of ``snoop_slice``, without
                                supply pins and physical-only cells
``snoop_responder_pwr.v``       the same with ``VDD`` and ``VSS`` and every  LVS, power analysis
                                tap, filler and decap
``snoop_responder_ss.spef``,    parasitics of the top's own nets             OpenSTA
``_tt.spef``, ``_ff.spef``                                                   (``read_spef``)
``snoop_responder_func.sdc``,   each mode's constraints                      OpenSTA, with the
``_shift.sdc``, ``_mbist.sdc``                                               netlist
``pins.txt``, ``arcs.txt``,     pin map, corner comparison, file list
``MANIFEST.txt``
=============================== ============================================ =====================

The slice's files have the same names with ``snoop_slice``.

======== ============================ ======================================
corner   conditions                   cells
======== ============================ ======================================
SS       0.63 V, 100 C                ASAP7 RVT, LVT and SLVT, SS
TT       0.70 V, 25 C                 the same, TT
FF       0.77 V, 0 C                  the same, FF
======== ============================ ======================================

Each Liberty view is written in a session of its own with only its corner's libraries loaded,
because with several corners loaded the fast view would get the slow clock-to-output. It is
written from the final database with that corner's SPEF, the flow's final constraints with every
``set_driving_cell`` line left out, propagated clocks and no source latency. A driving cell on
the clock port would be counted into every arc, so the chip adds its own driver instead. The
top's view reads the slice's views that the top was built and signed off with.

The SPEF files are extracted from the final database with the platform's extraction rules, by
the same commands as the flow's final report, and match the flow's SPEF but for the last digit of
a few values. The rules hold a single model, so no corner has its own RC, and the three files of a
level differ from each other in the same way at most. They hold each level's own nets. A flat run
reads the slice's SPEF once for each slice copy under its instance name (``read_spef -path``).

The mode constraints are the files in ``constraints/``, read on the final database with all three
corners loaded and the clock tree built, then written out plainly. Their port delays name a
register clock pin near the mean clock arrival as reference (``-reference_pin``), so they apply to
the netlist with its SPEF, not to the Liberty view.

``make views`` then checks what it wrote. The run fails on a missing or empty file, a LEF without
``VDD`` and ``VSS`` pins or without obstructions on routing layers, a signal pin without a shape,
LEF pins that differ from the netlist's ports, a Liberty view without the level's cell and arcs,
a SPEF or constraints file for another design, a GDS whose top cell is not the level, and an
output whose clock-to-output is not smaller at each faster corner. ``make check-views-bad`` runs
the same checks on a hand-made case and passes only if both reject it. The run above gave:

========================================= ======== ======== ======== ==========================
arc of the top's views, no load (ps)      SS       TT       FF       note
========================================= ======== ======== ======== ==========================
``clk`` to ``d2h_rsp_valid``              774.1    581.2    470.1
``clk`` to ``cc_rel_valid``               611.2    451.9    364.1
``clk`` to ``s_axi_rdata[0]``             640.3    469.5    375.8
``clk`` to ``s_axi_rdata[16]``            812.0    588.5    463.5    the latest output at SS
setup of ``h2d_req_valid``                -152.1   -133.2   -120.5
hold of ``h2d_req_valid``                 278.0    223.7    195.2
setup of ``cc_wb_data[0]``                -172.7   -159.7   -148.8
hold of ``cc_wb_data[0]``                 268.7    231.1    210.3
setup of ``axi_phase``                    19.4     11.9     3.3
hold of ``axi_phase``                     85.7     65.9     61.1
hold of ``scan_en``                       336.7    256.8    217.7    the largest hold at SS
========================================= ======== ======== ======== ==========================

Every timed port of the top read back at all three corners, and each output's clock-to-output
falls from SS to TT to FF; the check passed 31 of 31 items. The 29 unread inputs have no arcs.
The setup and hold figures count from the clock port and include the block's insertion delay,
which the chip's launching flops, balanced to it, also have, so a negative setup means the data
may come after the clock edge at the port. The views were written from the top's database of
22:57 and the slice's of 22:54. The top's views changed by at most 1 ps against those of its
layout before the hold recovery.

The checks do not cover LVS of the netlists against the GDS, DRC of the merged GDS, or the
accuracy of the timing models against flat timing.

Flat timing
-----------

Sign-off times the top on the slices' Liberty views, so it never sees a path through the top and a
slice as one. ``make flat-timing`` times the block flat. The top's and the slice's final netlists
are linked as one design, the top reads its own extracted parasitics, and each of the eight slice
copies reads the slice's under its instance name. Each mode (``func``, ``shift``, ``mbist``) is
timed for setup at the slow corner and for hold at the fast corner, six runs of the router's timer,
three at a time, each in under a minute. The constraints are the top's file for the mode, read with
the clock tree built and clocks propagated. The slices' SRAMs keep the 10% derates of the slice's
own constraints.

The parasitics are those that the flow's final report extracts with the platform's rules. Where a
level's SPEF is missing, the make step extracts it from that level's final database in the same
way, and the report says which it read.

Each run leaves ``MODE_CORNER.rpt``, ``.paths`` and ``.log`` in ``build/flat_timing/``. The
``.paths`` file holds the 50 worst ends, the 10 worst paths in full, the output of the constraint
check and the enable path of every slice copy. The ``.rpt`` file is the summary:

============= ==============================================================================
section       lines
============= ==============================================================================
run           mode, corner, check, start time, libraries, netlists, number of slice copies
parasitics    the SPEF of the top and of each copy, with its source, and drivers without
              parasitics (only those whose net has a load count)
constraints   the constraints file, SRAM derates, clocks, and the mean register clock arrival
              over all registers and over the top's own
slack         worst slack and total negative slack of the corner's check, in ps
endpoints     unconstrained endpoints and warnings of the constraint check
clk_en        for each copy, its root clock gate, the slack of the gate's enable check and the
              time that the top side of ``clk_en`` takes
mbist_mode    in ``mbist``, the endpoints that ``mbist_mode`` reaches and its worst slack for the
              corner's checks, with the worst end; in the other modes, that it is held
finish        end time
============= ==============================================================================

Each copy's ``clk_en`` must reach exactly one integrated clock gate, and that gate's clock pin
must sit on the slice's clock pin, or the run stops. The ``used`` figure is the arrival of
``clk_en`` at the slice pin, counted from the mean clock arrival at that copy's registers (late at
the slow corner, early at the fast one). That is the reference that the slice's own input delays
assume, so ``used`` may be at most 250 ps at the slow corner and must not be negative at the fast
one. In ``shift``, ``test_mode`` holds every root gate open and the budget is not judged.

``scripts/check_flat_timing.py`` reads the six runs and prints one line for each, with its worst
and total negative slack, and the ``clk_en`` slack and ``used`` of each copy. It fails on a
negative slack, a path marked violated, a missing report or section, a line that it cannot parse,
an unconstrained endpoint or any warning of the constraint check, a loaded driver without
parasitics, a missing ``clk_en`` check of any copy, a budget exceeded, a run of ``mbist`` that
does not time ``mbist_mode`` for every check or gives it a negative slack, a run of another mode in
which the port is not held, and a log line that tells of an error or of a name not found. Every unconstrained endpoint counts, because sign-off wants the
constraint check clean in every mode at both levels, so each endpoint of the flat design is timed
there. ``make check-flat-timing-bad`` runs the checker on three hand-written reports, one with a
negative slack, one without the ``clk_en`` section and one of ``mbist`` that held
``mbist_mode``, and passes only if it rejects each for its fault.

Port paths read differently flat. The constraints count port delays from the mean register clock
arrival, and flat that mean takes in the slices' registers, which sit earlier on the tree than the
top's own (390.1 ps against 400.5 ps at SS and 252.3 against 267.3 ps at FF on the release 2.0
layouts). Every input path therefore gains and every output path loses about that difference
against the top's timing on the views, and the reverse for hold. The ``constraints`` section gives
both means.

Where a net crosses a slice pin, the router's timer joins the parasitics of both levels. OpenSTA,
given the same files in runs of an earlier layout, loaded the egress buffer of ``data_data[73]``
with the slice's part of its net alone (0.58 fF in place of 7.17 fF) and read that path 43 ps
better, so its flat figures are no check on nets across the slice pins.

The run in ``make checks`` of release 2.1's ``make signoff`` (01:22 on 23 December, clean
checkout of commit 89d644b), on slice-route-11 and top-route-24, gave:

===== ====== ================= ======== ==================== ================
mode  corner worst (ps)        TNS (ps) clk_en slack (ps)    ``used`` (ps)
===== ====== ================= ======== ==================== ================
func  SS     setup +26.28,     0        +431.6 to +507.7     137.0 to 193.3
             hold +10.87
func  FF     hold +7.37        0        +156.6 to +194.1     43.6 to 79.9
shift SS     setup +8522.99,   0        +9431.5 to +9507.7   not judged
             hold +10.36
shift FF     hold +8.53        0        +156.6 to +194.1     not judged
mbist SS     setup +26.28,     0        +431.6 to +507.7     137.0 to 193.3
             hold +10.87
mbist FF     hold +7.37        0        +156.6 to +194.1     43.6 to 79.9
===== ====== ================= ======== ==================== ================

In ``mbist`` the port ``mbist_mode`` reaches 100 endpoints, with setup +52.2 ps at SS and hold
+24.7 ps at SS and +28.5 ps at FF. The worst hold paths are input-port paths, whose budgets flat
timing counts from the block's mean, 10 ps (SS) and 15 ps (FF) earlier than the top's own from
which sign-off counts. The hold recovery after routing keeps 25 ps on input-port paths at the top
where a buffer's worst path sets the figure, and four paths from ``h2d_rsp_cqid[7]`` into the
ingress keep 12.3 to 13.5 ps at FF in its own check (run record "Fair picks and mbist_mode timing
for release 2.1").

Open items
----------

The whole sign-off runs of release 2.1 gave SIGNOFF PASS at both levels (README, section Release
2.1), the top's own cells drawing 14.079 mW at full load against the goal of 14.5. Quarter-load
power is 37.1% of full load and idle 6.1%, within the specification's 40% and 15% (Snoop
responder power, Release 2.1).

These points are open for the chip:

* The SRAMs have typical timing views and no layout. Paths through them are estimates at every
  corner, and their layouts must come with the chip's GDS.
* The extraction rules have one model, so the views have no RC corners.
* The timing views relate the AXI ports to ``clk``, as described under `Clocks`_.
* The mode constraints name internal register pins and serve only with the netlist.
* LVS and DRC of the block inside the chip, with the memories' layouts, have not been run.
