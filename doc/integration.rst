Snoop responder integration notes
=================================

The snoop responder is delivered as one hardened block, ``snoop_responder``, which contains eight
copies of the hardened slice ``snoop_slice`` and 16 SRAMs. The chip places it once for each x16
CXL port, between that port's link layer on its west side and the accelerator's cache controller
on its east side. Its outline is about 445 um by 327 um.
Ports, messages and registers are specified in the Snoop responder interface, which these notes
do not repeat.

Hand-off views
--------------

``make handoff`` builds the views of both levels and puts them in
``build/handoff/snoop_responder/`` and ``build/handoff/snoop_slice/``. The chip needs only the
top's views. The slice's are delivered for reference and for a flat timing run.

========== ================================================ ===========================================
view       files, for the top                               notes
========== ================================================ ===========================================
GDS        ``snoop_responder.gds``                          slices and SRAMs merged in
LEF        ``snoop_responder.lef``                          pins, obstructions on M1 to M9
Liberty    ``snoop_responder_slow.lib``,                    one file a corner
           ``snoop_responder_fast.lib``
netlist    ``snoop_responder.v``                            scan stitched, slices as instances of
                                                            ``snoop_slice``
SPEF       ``snoop_responder_slow.spef``,                   top level, and each slice has its own
           ``snoop_responder_fast.spef``
SDC        ``snoop_responder_func.sdc``,                    one file a mode
           ``snoop_responder_shift.sdc``,
           ``snoop_responder_mbist.sdc``
========== ================================================ ===========================================

The slice's views have the same names with ``snoop_slice``. The power report for the three
workloads and the MBIST simulation on the final netlist come with the top's views.

======== ================================= ========
corner   conditions                        RC
======== ================================= ========
slow     SS, 0.63 V, 100 C                 maximum
fast     FF, 0.77 V, 0 C                   minimum
======== ================================= ========

Each Liberty view is written with only its own corner loaded, from constraints that set no
driving cell on the clock port. The clock-to-output in the view therefore holds no port driver,
and the chip adds its own.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 50 30 20

   * - ports
     - edge
     - layers
   * - ``h2d_req_*``, ``h2d_rsp_*``, ``d2h_rsp_*``, ``d2h_data_*``
     - west, within the spine's height
     - M4, M6
   * - ``clk``, ``rst_n``, ``axi_phase``
     - west, at the spine
     - M4, M6
   * - ``cc_req_*``, ``cc_wb_*``, ``cc_rel_*``
     - east, within the spine's height
     - M4, M6
   * - ``s_axi_*`` (with ``s_axi_aresetn``)
     - north
     - M5, M7
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``, ``mbist_*``
     - south
     - M5, M7
   * - ``VDD``, ``VSS``
     - whole area
     - M9

The spine runs east to west across the middle of the block, between the two rows of slices, so
the link and cache controller pins sit in a band about 48 um tall at mid-height. The exact
positions are in the LEF. The block uses every metal layer, M8 and M9 for its power mesh, so the
chip routes nothing over it.

The budgets below are the specification's limits. The chip's own path to or from a pin must fit
in the delay given, with the block's driver and load as assumed.

======================== =========== ============ ============ ===================
ports                    clock       input delay  output delay driver, load
======================== =========== ============ ============ ===================
``h2d_*``, ``d2h_*``     ``clk``     0.40 ns      0.40 ns      BUFx4, 5 fF
``cc_*``                 ``clk``     0.55 ns      0.55 ns      BUFx4, 10 fF
``s_axi_*``              ``axi_clk`` 0.90 ns      0.90 ns      BUFx4, 5 fF
======================== =========== ============ ============ ===================

The minimum delay is 0 on every port, and hold is met at the pin with that. Every ready and valid
driven by the block comes from a flop. The clock, reset and test ports have the budgets in the
delivered SDC.

``h2d_req_ready`` and ``cc_wb_ready`` are high only while every slice has room for two more
snoops or beats. A run of write-back beats to one slice, or a slice full of held snoops, can
therefore stall the whole channel, and both readies rise again without any action from outside.

Clocks
------

``clk`` is the 1.0 GHz core clock. Its tree starts at the port, and the insertion delay is in
the Liberty views. In scan shift the same port carries the 100 MHz scan clock.

The block makes ``axi_clk`` itself, with a clock gate on ``clk`` that passes every other pulse.
``axi_phase`` selects which. It must come from a flop on ``clk`` in the clock source, toggling
every cycle and high in each cycle that ends on an ``axi_clk`` rising edge:

================================= ===== ===== ===== =====
``clk`` cycle                     n     n+1   n+2   n+3
================================= ===== ===== ===== =====
``axi_phase``                     1     0     1     0
``axi_clk`` rises at its end      yes   no    yes   no
================================= ===== ===== ===== =====

``axi_phase`` drives a clock gate enable, so it is timed against the gate's clock, which runs
ahead of the block's registers. It must never be reset, stopped or held, in either reset or in
MBIST, because ``axi_clk`` must keep running for the AXI reset to reach its flops. The AXI master
must be clocked by the same rising edges, from the same ``clk`` and phase, with its tree balanced
to the block's insertion delay. No path between the two domains is asynchronous, and the block
has no synchronizer on its ports.

Resets
------

``rst_n`` is the core reset, low active and synchronous to ``clk``. It clears every table, queue
and pipeline, and the MBIST results, and leaves the registers and error counters alone. Let R be
the first edge at which ``rst_n`` is sampled high. The block's readies stay low up to and
including R+3, and R+4 is the first edge at which a transfer can happen. A snoop accepted before
the reset is never answered, so the link layer must not wait for its response.

``s_axi_aresetn`` is the register reset, low active and synchronous to ``axi_clk``. It must stay
low across at least two ``axi_clk`` edges. It returns the registers to their defaults and clears
the error counters, while traffic goes on.

The two resets are independent and may be asserted together or alone, in any order.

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
* take a line's chunk 0 and chunk 1 in consecutive transfers, and accept responses and data of
  different lines in any order, with a response possibly ahead of its data

Messages accepted in one cycle on two of H2D Rsp, ``cc_req`` and ``cc_wb`` that touch the same
entry or slot take effect in either order, so neither side may rely on one order. ``h2d_rsp_ready``
is low only in reset and MBIST, so GO messages never wait on snoop traffic.

In the full-load workload, which sets the power and IR figures, the host answers a DirtyEvict
whose line a snoop has already forwarded with GO_WritePull_Drop. A host that pulls such lines
instead still gets one beat per cycle in total, because the block throttles the snoop ingress
when snoop and pull data together ask for more.

Scan and MBIST
--------------

For scan, set ``test_mode`` to 1, which opens every clock gate, and ``scan_en`` to 1 for shift,
with ``clk`` at 100 MHz. ``axi_phase`` has no effect then. The block has 156 chains, 144 in the
slices (18 a slice) and 12 in the top, each of at most 550 flops (438 in a slice and 447 in the
top as placed). Port bit ``scan_in[18s + i]`` feeds chain i of slice s, and ``scan_out[18s + i]``
ends it, and bits 144 to 155 are the top's own chains. The chains are stitched in the layout, so
their order is in the delivered netlist, and the RTL has ``scan_out`` tied low.

For the memory test, raise ``mbist_mode`` with ``clk`` running and ``axi_phase`` toggling. The
functional readies and valids go low. A pulse on ``mbist_start`` runs March C- on all 16 SRAMs at
speed, in about 640 cycles. ``mbist_done`` then rises and ``mbist_fail`` shows whether any memory
failed. The ``MBIST`` register has one sticky bit a memory, bit 2s for the write-back SRAM of
slice s and bit 2s+1 for its request SRAM. When ``mbist_mode`` falls the block runs its core
reset, with R the first edge at which ``mbist_mode`` is sampled low, and keeps the MBIST results.
Snoops accepted before MBIST are not answered.

Power
-----

The block has one supply, ``VDD``, and ground, ``VSS``, with no power domains. Both come in
through bumps on M9 at a 50 um pitch over the whole block, VDD and VSS alternating in a
checkerboard that matches the M9 straps of the block's mesh. The block's static IR drop is signed
off at full-load power from ideal sources at those bumps, at most 2.4% (0.6% in a slice and 1.8%
in the top), which is 3% at 1.25 times full-load power. The drop in the package and bumps is the
chip's. The layout flow's own analysis, on assumed activity, reads 0.70% in a slice and 0.52% in
the top. These are estimates until the sign-off drop check runs.

Idle slices stop their own clocks, so the block's current can change by the slices' share within
a few cycles when traffic starts or stops.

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
parasitics, a missing ``clk_en`` check of any copy, a budget exceeded, and a log line that tells of
an error or of a name not found. Every unconstrained endpoint counts, because sign-off wants the
constraint check clean in every mode at both levels, so each endpoint of the flat design is timed
there. ``make check-flat-timing-bad`` runs the checker on two hand-written reports, one with a
negative slack and one without the ``clk_en`` section, and passes only if it rejects both.

Port paths read differently flat. The constraints count port delays from the mean register clock
arrival, and flat that mean takes in the slices' registers, which sit earlier on the tree than the
top's own (425.2 ps against 443.3 ps at the slow corner in the run below). Every input path
therefore gains and every output path loses about that difference against the top's timing on the
views, and the reverse for hold. The ``constraints`` section gives both means.

Where a net crosses a slice pin, the router's timer joins the parasitics of both levels. OpenSTA,
given the same files in runs of an earlier layout, loaded the egress buffer of ``data_data[73]``
with the slice's part of its net alone (0.58 fF in place of 7.17 fF) and read that path 43 ps
better, so its flat figures are no check on nets across the slice pins.

The run of 2026-12-20 at 14:09 UTC, on the slice routed at 12:01 and the top routed at 14:07, gave:

===== ====== ========== ======== ========================================== ================== ==============
mode  corner worst (ps) TNS (ps) worst end                                  clk_en slack (ps)  ``used`` (ps)
===== ====== ========== ======== ========================================== ================== ==============
func  SS     +40.31     0        a slice's snoop-queue credit count         +416.9 to +500.4   132.1 to 195.6
func  FF     +5.09      0        input ``cc_req_cqid[7]`` to the ingress    +173.6 to +203.0   51.8 to 75.8
shift SS     +8547.32   0        an AXI register                            +9416.9 to +9500.4 not judged
shift FF     +5.60      0        input ``cc_req_cqid[7]`` to the ingress    +173.6 to +203.0   not judged
mbist SS     +40.31     0        a slice's snoop-queue credit count         +416.9 to +500.4   132.1 to 195.6
mbist FF     +9.05      0        the data merge's pending counts            +173.6 to +203.0   51.8 to 75.8
===== ====== ========== ======== ========================================== ================== ==============

The worst setup path lies inside a slice, 14.7 ps short of the slice's own sign-off figure
(+55.0 ps), and the worst hold paths are inputs of the top, which the flat mean arrival makes
18 ps tighter than on the views. Every ``clk_en`` check and budget was met.

Status
------

Both levels pass their whole sign-off runs on the final layouts, and flat timing across the
hierarchy passes in every mode. The design is not signed off, because quarter-load power is 47.9%
of full load against the specification's 40%. The README lists the figures.
