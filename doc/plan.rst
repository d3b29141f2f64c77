Snoop responder design plan
===========================

The snoop responder answers host snoops for device-attached lines on one x16 CXL port of a
Type-2 accelerator. It checks each H2D snoop against the device's outstanding requests and its
dirty write-backs, sends the response on D2H Resp and, when it holds the dirty line, the line on
the 256-bit D2H Data channel. A response that would break ordering is held until the GO or
completion it waits for has arrived. The accelerator has two ports and places the block once for
each. Its ports, messages and registers are specified in the Snoop responder interface.

The process is ASAP7, and the clock is 1.0 GHz at the slow corner (SS, 0.63 V, 100 C). The clock
follows the link, which delivers a 256-byte flit from x16 at 64 GT/s every two cycles. A 64-byte
line leaves as two 256-bit beats.

Function and the slice/top split
--------------------------------

The block is cut into eight slices by address bits 8 to 6, so every line belongs to exactly one
slice. One slice design, ``snoop_slice``, is hardened as a partition and placed eight times in the
top, ``snoop_responder``.

A slice holds everything that is looked up per line:

* the address-match array in flops, with 32 request entries and 16 write-back entries
  (``WB_ENTRIES``), each with its line address and phase flags, compared against a snoop in one
  cycle
* the request metadata SRAM (``fakeram_32x46``), with each request's opcode, full CQID, the
  cache controller's tag and its write-back slot, read only for releases
* the write-back SRAM (``fakeram7_64x256``), which keeps slot s in words 2s and 2s+1
* a 16-entry snoop queue for held snoops, a six-beat write buffer and a two-line buffer for
  outgoing data

The top holds what is shared: the ingress registers and steering, the response merge (a
round-robin arbiter over eight slice queues), the release merge, the data merge along the spine,
the AXI4-Lite registers and error counters, the reset pipeline, idle detection with the slice
clock enables, and the MBIST controller. A slice sends a slot release with its slot number alone,
and the top fills in the slice number on the way to ``cc_rel``.

Levels and sizes
----------------

==================== =================== ====== ========== =========== ========== ==========================
level                module              copies estimate   synthesized cell limit macros
==================== =================== ====== ========== =========== ========== ==========================
partition            ``snoop_slice``     8      23,000     25,083      46,000     ``fakeram7_64x256``,
                                                                                  ``fakeram_32x46``
top                  ``snoop_responder`` 1      13,000     14,074      26,000     8 slices
whole block                                     197,000    214,738                16 SRAMs
==================== =================== ====== ========== =========== ========== ==========================

The cell counts are each level's own cells, from synthesis at the slow corner with a 1000 ps
clock. The slice has 7,873 flops, against the 5,000 to 6,000 that were estimated.

``WB_ENTRIES`` may be 16 to 32, and was to be set after the first synthesis to the value that
brings the slice nearest 23,000 cells. Throughput does not depend on it, because it only bounds
how many dirty lines a slice can hold at once. The first synthesis gave:

============== ======== ========
``WB_ENTRIES`` cells    flops
============== ======== ========
32             29,044   8,948
16             24,846   7,873
============== ======== ========

An entry costs about 260 cells and 67 flops, more than the 47 flops estimated. ``WB_ENTRIES`` is
16, the smallest legal setting and the nearest to 23,000, and the slice still stays about 1,850
cells (8%) over the estimate. A later fix to the write buffer's index brought it to 25,083 cells.
The top is at 14,074 against 13,000. Most of the excess at both levels is one inverter per flop.
The kit's scan flop has only an inverted output, and synthesis keeps every register in its own
polarity so that sign-off can compare registers with the RTL. Neither level was padded or cut to
meet its estimate, and both stay well within their cell limits.

The SRAMs keep their full size, and slot numbers at or beyond ``WB_ENTRIES`` are counted as
errors, as the interface describes.

Clocks
------

============ ================================================ ======== ==============
clock        source                                           period   modes
============ ================================================ ======== ==============
``clk``      port ``clk``                                     1.0 ns   func, mbist
``axi_clk``  clock gate on ``clk``, enabled by ``axi_phase``  2.0 ns   func, mbist
``scan_clk`` port ``clk``                                     10 ns    shift
============ ================================================ ======== ==============

``axi_clk`` comes from a clock gate at the root of the top's tree that passes every other ``clk``
pulse. The phase arrives on ``axi_phase`` from the clock source that also clocks the AXI master.
It is high in each ``clk`` cycle that ends on an ``axi_clk`` rising edge. Nothing in the block
resets it, so ``axi_clk`` keeps running through both resets.

Every ``axi_clk`` rising edge is a ``clk`` rising edge, so the two trees are built and balanced as
one and every path between the domains is an ordinary synchronous path, timed without exceptions.
No clock is asynchronous to another, so the block has no clock-domain crossing. Two rules keep the
slower domain from losing events. Error counters are ``clk`` flops at the top that add the
one-cycle pulses of all slices in every cycle, and AXI reads them as levels. A command written
over AXI is taken once in the ``clk`` domain.

In scan shift the port ``clk`` carries ``scan_clk`` and ``test_mode`` opens every clock gate, the
``axi_clk`` gate included.

Pipeline
--------

Every message accepted at the top's ports reaches its slice after the same fixed number of edges,
with no stall on the way. Snoops, GOs, allocations, completions and write-back beats all take the
top's ingress register (e0), the steering register by the slice's column (e1) and the slice's
ingress register (e2). Equal depth on every channel is what makes the ordering rules of the
interface hold inside the slice.

The table follows one snoop that hits a dirty write-back, with every output ready and no other
traffic. Edge e0 is the snoop's handshake, and latency counts edges up to the first edge at which
the link samples ``valid`` high.

===== ========================================================== ==============================================
edge  snoop and response                                         data
===== ========================================================== ==============================================
e0    handshake, snoop into the top's ingress register
      (west end of the spine)
e1    steering register by the slice's column, snoop credit
      spent, slice ``clk_en`` raised
e2    slice ingress register (first edge of a stopped slice)
e3    address match register over all entries, with the
      update in the ingress register bypassed into the match
e4    resolve, response into the slice's egress register         SRAM takes chunk 0's address,
                                                                 ``data_request`` set, chunk 1's
                                                                 read reserved for the next edge
e5    response in the top's output register (west end)           top's grant register, chunk 0 into the line
                                                                 buffer, SRAM takes chunk 1's address
e6    link samples ``d2h_rsp_valid`` high (6 cycles)             slice samples ``data_grant`` (edge g),
                                                                 chunk 1 into the line buffer
e7                                                               chunk 0 in the slice's egress register
e8                                                               chunk 0 in the top's output register,
                                                                 chunk 1 in the slice's egress register
e9                                                               link samples ``d2h_data_valid`` high
                                                                 (9 cycles)
e10                                                              chunk 1 sampled
===== ========================================================== ==============================================

The limits are 8 cycles to the response and 10 to the first beat. The data path pays for a
request and grant that are registered on both sides of the slice boundary (e4 to e6). The top's
arbiter looks at each slice's ``data_request`` flop directly, beside its count of lines already
waiting, so the grant is registered one edge after the request. Chunk 0 leaves the slice's egress
register straight into the top's output register, with no handshake, as a one-hot 8:1
multiplexer along the spine. A slice starts a line's reads only when its line buffer has a free
place, so the top may grant whenever its merge is free. One register may be added in the spine on either path where the wire
needs it, which gives 7 and 10 cycles, still within the limits. A stopped slice costs nothing,
because its enable is raised at e1 and its first edge is e2.

Throughput
~~~~~~~~~~

Every stage takes one snoop per cycle, the match covers all entries in one cycle, and a snoop
that is not held leaves the slice at e4. The response merge sends one response per cycle, and the
data merge grants one line every two cycles, which is one beat per cycle. A single slice can
supply a line every two cycles, since a line is two reads of its write-back SRAM, and the grants
are pipelined, so lines leave back to back. The top grants the slices in round-robin order, and a
slice with both snoop lines and pull lines waiting sends them in turn. The write-back SRAM's port
serves snoop and pull reads first, and the write buffer takes the port before a new line once it
holds two or more of its six beats, or once a line read has started while it held one. A lone
beat therefore waits for one line read at most, and a stream of snoop reads can't hold back the
last beat of a line that a snoop or pull waits for. Every other choice in the slice is round robin
from the last one taken: the pull among the slots whose pull is ready, the release among the
ended entries and among the freed slots, and between entry and slot releases, which take turns
while both wait. No request is passed over by the same requester twice.

No ready crosses the spine combinationally. The queues on either side of the slice boundary are
credited instead:

.. list-table::
   :header-rows: 1
   :widths: 14 10 10 36 30

   * - credit
     - per slice
     - held by
     - a credit stands for
     - round trip and need
   * - snoop
     - 16
     - top
     - a place for a snoop in the slice until it is answered
     - 6 cycles, and 2 more for the registered ready, so 8
   * - write buffer
     - 6
     - top
     - a place in the slice's write buffer
     - about 6 cycles, and 2 more for the registered ready
   * - response
     - 4
     - slice
     - a place in the top's response queue of the slice
     - about 4 cycles, so 4
   * - release
     - 2
     - slice
     - a place in the top's release queue of the slice
     - about 6 cycles, so two releases every six cycles from one slice, against an eighth of a
       release a cycle at full load

The snoop credits are sized for the worst case, in which every snoop goes to one slice. A snoop
that is answered at once spends its credit at e1. The slice counts the credit as owed at e4 and
sets its ``snoop_credit`` flop at e5, and the top registers the return at e6 and adds it to its
counter at e7, six cycles after the charge. Because ``h2d_req_ready`` is a flop, two more snoops
can be accepted after the top decides to drop it. A slice therefore needs eight credits to take a
snoop every cycle, and sixteen leave eight places for held snoops before that slice slows the
ingress.

``h2d_req_ready`` and ``cc_wb_ready`` are high only while every slice has at least two credits
left, one for a message that may be taken at the coming edge and one for the next. The ready
flops look only at the registered credit counters, never at the address of the message at the
port, so the inputs from the far east edge do not reach the ready flop. A slice full of held
snoops therefore throttles the whole snoop ingress, and a slice with a full write buffer the
whole write-back ingress.

The write buffer credits are enough for the average, an eighth of a beat per cycle per slice at
full load. Six places over a round trip of about six cycles, of which the ready keeps one in
reserve, still carry fewer beats into one slice than the channel offers. At full load the
write-back channel is offered one beat every cycle, so a run of lines to one slice stops the
whole write-back ingress. This is the weakest of the credits (see `Known risks`_).

Protocol decisions
------------------

These decisions settle how the slice implements the ordering and hold rules of the interface.
The message model and the pipeline model check them, and both pass (Protocol models).

==== ===================================================================================
id   decision
==== ===================================================================================
D1   An update (allocation, completion, write-back beat, or GO of any kind) accepted in
     cycle t is seen by every snoop accepted in cycle t or later, so in a tie the update
     is ordered first. In the slice the update in the ingress register is bypassed into
     the match of the snoop beside it, and the entry is written at e3.
D2   A write-back slot is released on ``cc_rel`` only when no snoop read or pull read of
     it is still waiting for the SRAM or using it. GO_WritePull_Drop and a finished pull
     only mark the slot for release.
D3   The cache controller completes a request only once the cache no longer holds the
     line in a way that a snoop must see. It has dropped the line, or its DirtyEvict
     slot was allocated no later than the completion. This is a rule on the controller,
     which the responder does not check.
D4   A pending pull (after GO_WritePull) reads its slot only once both beats are in the
     SRAM, like a snoop forward from the snoop queue. Since the functional ECO, a forward
     that starts from the match stage may take one row from the write buffer instead.
D5   Each request entry keeps a no-GO bit, set at allocation for RdCurr, for which
     CXL.cache sends no GO. Such an entry is freed at its completion and never holds a
     snoop, and a GO for it is an error.
D6   A GO's cache state is kept only as cached (S, E or M) or not (I, Error). Snoops are
     held only by an entry whose GO arrived cached and whose completion has not, because a
     SnpInv answered RspIHitI while the cache still holds an S copy would leave a stale
     copy. The slice port is ``go_cached``.
D7   Data leaves through a request and grant registered across the slice boundary, which
     gives 9 cycles from the snoop's handshake to the first beat. The response stays at 6.
D8   Every message accepted at the top reaches its slice after a fixed number of edges,
     with no stall. Snoops and write-back beats are accepted only while every slice has
     room, so one congested slice throttles the whole snoop or write-back ingress.
D9   RdOwnNoData ends at GO and completion, like the reads, because after its GO the cache
     may hold the line although no data comes.
==== ===================================================================================

The entry's phase (GO flag, completion flag, cached bit, has-data bit, no-GO bit) sits in flops
beside its address. A GO therefore takes effect at e3 without reading the SRAM, at the same stage
as an allocation. GO_WritePull is decided at that stage too, in order with snoops. It clears the
slot's match-valid bit and sets its pull-pending bit. The pull's bogus bit is read from the slot's
forwarded flag when the pull starts, not captured at the GO. A snoop that resolves on the GO's
own edge sets the flag on that edge, and no forward can follow once the match is cleared, so the
flag is final by then. GO_WritePull_Drop clears the match-valid bit too, and releases the slot
only once both chunks are written and no read of the slot waits (D2). A slot holds at most one
pending pull, so a GO never waits on a snoop, on egress or on an SRAM port, and ``h2d_rsp_ready``
is low only in reset and MBIST. Held snoops sit in the snoop queue and are checked again every
cycle against the current entry state, so a change that arrives while a snoop is in the pipeline
is never lost.

CleanEvict is refused at allocation and counted in ``ERR_ALLOC``. The host may pull its data,
which the block does not hold, so the device drops clean lines with CleanEvictNoData.

Resets and modes
----------------

Every flop has a synchronous reset or none, because the kit's scan flops have no asynchronous
reset. ``rst_n`` resets the ``clk`` domain and ``s_axi_aresetn`` the ``axi_clk`` domain, and both
are timed inputs.

Core reset alone
   ``rst_n`` is registered at the top and pipelined to the slices. It clears every table, queue
   and pipeline of the slices and the top, and the MBIST results, and leaves the registers and
   error counters alone. The top keeps every functional ready low while any stage of the reset
   pipeline is active. With R the first edge at which ``rst_n`` is sampled high, the first
   transfer can happen at R+4. The slice clock enables are held on through the pipeline and for
   two cycles after each slice's own stage is released, so a stopped slice always sees its reset.

Register reset alone
   ``s_axi_aresetn`` must stay low across at least two ``axi_clk`` edges. It returns the
   registers to their defaults and, registered on ``clk``, clears the error counters, while
   traffic goes on. No register may have a default that would disturb traffic, and none does
   (``CTRL`` resets to ``0x100``, gating on with no hysteresis, which is invisible at the
   ports).

Both together
   The two are independent. Released together, traffic starts at R+4 and AXI at the ``axi_clk``
   edge after the first one at which ``s_axi_aresetn`` is sampled high. ``axi_clk`` runs
   throughout, so every AXI flop sees its reset.

MBIST exit
   MBIST overwrites both memories of every slice, so the match array and the entry states no
   longer agree with the SRAMs. Leaving ``mbist_mode`` therefore runs the core reset sequence
   inside the block, with R the first edge at which ``mbist_mode`` is sampled low. The MBIST
   results are kept at the top, which gathers the slices' fail flags. A slice's own flags clear
   at a test's start and in every core reset outside ``mbist_mode``.

The modes are ``func``, ``shift`` (``test_mode`` = 1, ``scan_en`` = 1, ``scan_clk`` on ``clk``)
and ``mbist`` (clocks as in ``func``). Each has its own constraints and is timed at the slow and
fast corners with 5% OCV, 30 ps setup and 8 ps hold uncertainty. ``mbist`` leaves ``mbist_mode``
free rather than at 1, because the chip raises and lowers it with ``clk`` running and
``port_reset`` takes it to the readies, valids, reset pipeline and MBIST flops without a
register. Its edges are therefore timed with the test ports' 500 ps, and the mode times the paths
that either value selects.

Slice clock gating
------------------

Each slice's root clock gate sits at its clock pin. Its enable, ``clk_en``, comes from a flop in
the spine by that slice's pins, with no logic after it, and ``test_mode`` drives the gate's test
enable. The idle detection for a slice raises ``clk_en`` from the message in the top's ingress
register, so the enable is set at e1 and the slice's first clock edge is e2.

A message must keep the enable on until the slice's own ``busy`` can take over. The slice
registers ``busy`` at e3, the top samples it at e4, and it holds the enable from e5 on. Every
message steered to a slice therefore holds that slice's enable for at least four cycles. After
``busy`` falls, the enable stays on for ``HYSTERESIS`` more cycles (none after reset), and with
``GATE_EN`` clear a slice never stops. The enable flop resets to 1, and ``mbist_mode`` holds every
enable on.

The gate's clock arrives about one tree depth ahead of the slice's registers, so ``clk_en`` gets
less than the 650 ps that other slice inputs give the top. The top side of ``clk_en`` may use at
most 250 ps from the mean register arrival (Design review, R10). The rest of the period covers the
early gate clock, the wire from the pin to the gate and the gate's setup. It is checked as a
clock-gating check at the root gate in the flat timing run.

Timing budgets
--------------

The port budgets are the specification's limits. Every port is registered inside the block, so
an input has the rest of the period to its first flop and an output comes straight from a flop.

===================== =========== ============= ============= ================
ports                 clock       input delay   output delay  driver and load
===================== =========== ============= ============= ================
``h2d_*``, ``d2h_*``  ``clk``     0 to 0.40 ns  0 to 0.40 ns  BUFx4, 5 fF
``cc_*``              ``clk``     0 to 0.55 ns  0 to 0.55 ns  BUFx4, 10 fF
``s_axi_*``           ``axi_clk`` 0 to 0.90 ns  0 to 0.90 ns  BUFx4, 5 fF
===================== =========== ============= ============= ================

Uncertainty is 30 ps for setup and 8 ps for hold on every clock, in every mode.

Between the top and a slice every signal is registered on both sides, so a path across the
boundary is a flop-to-flop path. The slice's own constraints give the top 650 ps of the period
and keep 350 ps for the slice, which is enough for a short path between a pin and its flop near
the north edge. The top's share covers the spine wires of up to about 350 um. Two signals differ:

* ``clk_en`` gets at most 250 ps on the top side, as above
* the data outputs leave the slice's egress register with nothing after it, and the path through
  the spine multiplexer to the top's output register is closed as one path in flat timing.

Floorplan
---------

The floorplan scripts compute both outlines from the synthesized area with the formulas below,
so a change of the netlist moves them without editing any size by hand. The figures in this
section are those of the first layout runs; release 2.0's are in section Power recovery for
release 2.0.

Slice
~~~~~

The slice's outline is sized for 54% starting utilization, counted at the floorplan after the
scan flops are swapped in (Design review, R12). The swap adds 0.073 um2 a flop (DFFHQNx1 at
0.292 um2 becomes SDFHx1 at 0.365 um2), about 575 um2 for the slice's 7,873 flops, or about five
points of utilization.

The slice's shape follows from the top's (below), which needs w = 0.7 h + 7 um for a 1.4 : 1 top.
With A the cell area after the swap and a 1.08 um margin e from die to core:

.. code-block:: text

   A_macros = 33.25 x 46.80 + 6.08 x 11.20        = 1,624 um2
   (w - 2e) (h - 2e) = (A + A_macros) / 0.54
   w = 0.7 h + 7

The floorplan script solves this for h and rounds the core to the site and to pairs of rows, so
that mirrored copies keep their VDD and VSS rails in the same places. The slice came to
97.200 x 129.060 um, with a core of 12,061 um2 at 53.9% after the swap.

Every slice pin is on its north edge, spread over the width on M3 and M5. There are about 830
(the widest groups are ``wb_data`` and ``data_data``, 256 bits each). At every fourth track of M3
and M5, the 97.2 um edge offers about 1,180 pin sites.

The write-back SRAM stands against the slice's east edge, about 15 um below the top of the core,
under the band of rows that holds the write-back pin registers. Its pins (M4, on the west edge of
its LEF) face the slice's logic, and it is placed MX so that the read data sits at the top of that
edge, nearest the slice pins. The 512 data bits between the pins and the SRAM then stay short, and
the data pins are placed on the east half of the edge. The request SRAM only answers releases, so
it sits at the top of the core, centred under the release pins, with its pin edge also facing
west. The SRAMs' pin sides keep a halo for the hold buffers that their inputs need, and the match
array sits in the middle.

Top
~~~

The slices stand in two rows of four. The lower row is placed R0 and the upper row MX (mirrored),
so every slice's pins face the horizontal spine between the rows. The top's outline follows from
the slice's:

.. code-block:: text

   W = 4w + 3c + 2m          H = 2h + s + 2m          W / H = 1.4

   w = 0.7 h + (1.4 s + 0.8 m - 3 c) / 4
     = 0.7 h + 7             with c = 12, s = 40, m = 10

The slice was shaped for a 40 um spine. With that spine, global routing of the top overflowed by
about 24,000 tracks on M2, M4 and M6, the spine's east-west layers. The spine was widened to
about 48 um, and the top then routed with no violation. The slice kept its shape, so the top
comes to 1.36 : 1 instead of 1.4 : 1. The outline script rounds the channels and margins to the
site and track grid.

============================= ============ ==================
size                          symbol       value
============================= ============ ==================
slice width                   w            97.2 um
slice height                  h            129.1 um
channel between slices        c            11.7 um (limit 12)
spine height                  s            48.3 um
edge margin                   m            about 10 um
top width                     4w + 3c + 2m about 445 um
top height                    2h + s + 2m  about 327 um
aspect                        W / H        1.36
top area                                   0.145 mm2
slice area, all eight                      69% of the top
============================= ============ ==================

At its widest the spine carries about 770 horizontal signals (the write-back beats and the data
merge at 256 bits each, and the snoop, GO, request, response and release buses). In 40 um that
was against about 830 tracks of M4 and 620 of M6, which looked like twice what the signals need,
but the router found too few once the spine's own cells, the power straps and the wires into the
slices' pins were in place.

Ports are placed by the data flow. The link ports (about 390 pins) are on the west edge and the
cache controller ports (about 400) on the east, both within the spine's height on M4 and M6,
because a pin in front of a slice could reach the spine only through the 10 um margin. AXI4-Lite
is on the north edge and the test ports on the south, on M5 and M7, and their wires cross the
slice rows on M7. The scan chains of the upper row's slices are the exception. Their ports are on
the north edge, because from the south a chain's input would pass the lower row and the spine
before it reached the slice's pins, which face the spine, and in the functional mode it has only
500 ps for that. ``clk``, ``rst_n`` and ``axi_phase`` enter on the west at the spine.

The link's ingress and output registers and the response merge sit at the west end of the
spine, and the cache controller's ingress and release registers at the east end. Write-back beats
flow west along the spine from the east edge, and snoop data flows west into the merge. The clock
trunk runs along the spine from its west end, with the ``axi_clk`` gate near the root. Each
slice's clock pin, and so its root gate, faces the spine, and each slice's ``clk_en`` flop is
placed by its pins.

Power grid and IR drop
----------------------

================= ====================== ===================================================
level             layers                 use
================= ====================== ===================================================
slice             M1, M2                 rails along the rows
slice             M5, M6                 straps, with M5 across the SRAMs' M4 power pins and
                                         the M6 straps as the slice's power pins
top, spine        M1, M2, M5, M6         rails and straps for the spine's cells
top               M7                     vias from the mesh down to the slices' M6 straps
top               M8, M9                 mesh, fed by bumps on M9
================= ====================== ===================================================

The bumps are on a 50 um pitch over the whole top, VDD and VSS alternating in a checkerboard, so
a rail's nearest bumps are about 71 um apart on the diagonal. On the top's outline that is 9 by 7
sites, 32 for VDD and 31 for VSS. Where the drop map shows a hot spot, we add local straps there
instead of widening the whole mesh, as Routability-Aware Power Network Refinement Methodology
through Topology Optimization (Kung, 2021), Section 4.2 (Local Power Stripe Inserting Method),
describes. The likely hot spots are the write-back SRAMs and the west end of the spine with the
output registers and the clock root.

Static drop must stay under 3% per rail at 1.25 times full-load power. Drop is linear in current,
so we sign off at full-load power against 2.4%, shared out between the levels because their drops
add.

========== ================== ====================== =========================
level      at full load       at 1.25 x full load    sign-off, final layout
========== ================== ====================== =========================
slice      0.6%               0.75%                  0.33%
top        1.8%               2.25%                  0.96%
total      2.4%               3.0%                   1.29%
========== ================== ====================== =========================

The last column is sign-off's static drop at full-load power, from the whole runs of both levels
after the power change (the top's with each slice at its own run's power, fed at its 63 bumps).
Both levels sit under their shares, and the sum is well under the total.

For IR each ``fakeram7_64x256`` counts 4.0 mW and each ``fakeram_32x46`` 1.2 mW, their figures at
one access per cycle, 41.6 mW for all sixteen. At full load a write-back SRAM averages about a
quarter of an access per cycle, so this covers a burst into one slice.

Power
-----

============ ================================================================= =====================
workload     traffic                                                           target (cell power)
============ ================================================================= =====================
full load    one snoop per cycle, half of them hitting dirty write-backs, and  reference
             write-back beats at one per cycle. The host answers a DirtyEvict
             whose line was forwarded with GO_WritePull_Drop.
quarter load every channel at a quarter of full load                           at most 40% of full
idle         clock running, no traffic                                         at most 15% of full
============ ================================================================= =====================

Full load fills the D2H Data channel with snoop data alone, one beat per cycle. A workload whose
snoop and pull data together ask for more is throttled at the snoop ingress (Design review, R1).

At least 92% of flops sit behind clock gates, and the SRAMs are selected only on access. Idle
power rests on the root gates. The slices hold about nine tenths of the flops (about 63,000 of
68,000, by the scan chains), and once a slice has been idle for ``HYSTERESIS`` cycles its whole
tree stops. Quarter load cannot count on them. It brings a slice a message about every 11 cycles
(a quarter of three messages per cycle, spread over eight slices). Each message keeps the slice's
clock on for at least four cycles and the default hysteresis adds four more, so the root gates
stop a slice only briefly, and there the 40% rests on the fine-grained gates and lower data
activity. The first routed layouts did not bear this out: quarter load drew 47.9% of full load,
because the root gates stayed open in 54% of its cycles and the clock trees below them did not
scale with the load. After the change that the section on slice clock gating describes
(``HYSTERESIS`` at 0 after reset, payloads that load only with their valid, and gates of up to 32
flops at the top), quarter load draws 38.3% and idle 5.1% of full load, against an aim of 37%
(run record "Power of the three workloads", and the power report). Release 2.0 takes the block's full
load from 59.4 to 45.4 mW, at 37.0% for quarter load and 6.2% at idle (section Power recovery for
release 2.0).

Test
----

The design has full scan. Scan flops are swapped in after the floorplan and stitched by location
after global placement. At both levels the chains are stitched again once the clock tree stands,
by clock gate first and location second, because a scan link between flops under different gates
costs hold buffers (Design review, R15). Each chain keeps its strip and its ports. Every clock gate has ``test_mode`` on its test enable.
Each chain holds at most 550 flops.

======== ======== ===================== =====================================
level    chains   flops a chain, placed capacity at 550 a chain
======== ======== ===================== =====================================
slice    18       437 to 438            9,900, for 7,873 flops
top      12       448 to 449            6,600
======== ======== ===================== =====================================

The plan first had 12 chains a slice, which at 550 a chain cannot hold 7,873 flops. Each slice's
chains have their own ports, which the top brings out beside its own chains, 156 in all. Port
bit ``scan_in[18s + i]`` feeds chain i of slice s, and likewise ``scan_out``, and bits 144 to 155
are the top's own chains. A lockup latch is placed where a chain passes from one clock branch to
another, such as between the ``axi_clk`` and ``clk`` flops of the top. A shift simulation flushes
every chain on the final netlists.

MBIST runs March C- on all 16 SRAMs at 1 GHz. The controller at the top broadcasts word address,
operation and data background, and each slice's SRAM wrappers compare their own read data and keep
a sticky fail flag per memory. The top gathers the flags into the result that ``MBIST`` and
``mbist_fail`` show. A slice's flags clear at a test's start and in a core reset outside
``mbist_mode``, and the top's result survives the core reset that follows MBIST. The test is ten
operations a word over 64 words, about 640 cycles. The request SRAM's wrapper takes part only for
words 0 to 31, because words 32 to 63 would alias them and fail the read elements. The MBIST run
is simulated on the final netlist.

Layers and cells
----------------

Slices route on M1 to M6 and the top on M1 to M7. M8 and M9 carry only power. SLVT cells are at
most 35% of the cells at each level. The release 2.0 layouts use 8.7% in the slice and 14.6% in
the top.

Layout runs
-----------

Both levels have been placed and routed, the top on the routed slice's views, and laid out again
after the power change. The final layouts give:

========================= =================================== ===================================
                          slice                               top (own cells)
========================= =================================== ===================================
die                       98.874 x 126.360 um                 451.44 x 322.38 um
utilization               54.4% at the start                  --
cells, placed             30,265                              25,693
SLVT                      10.7%                               17.6%
setup, SS (sign-off)      +57.5 ps                            +30.0 ps
hold, FF (sign-off)       +5.6 ps                             +5.6 ps
static drop at full load  0.33%                               0.96%, fed at the bumps
router violations         0                                   0
========================= =================================== ===================================

The first routed top on the routed slice ended 98 ps short, over 154 functional ends. The port
registers had been drawn towards their loads in the middle of the die, and logic behind the
slices' late outputs was shared or deep. The port registers of each interface are now moved to
their end of the spine after global placement, the counters read their own copies of the valids,
and the late signals pick between values worked out from flops. A later change of the slice's
power grid moved its timing views by up to 30 ps a pin and the top by 65 ps, which the repairs'
price of area, a late pick of the data merge's pending counts and stronger enable flops made up.
The run records give each step. After the power change the slice's hold is held by its inputs,
whose payload registers now sit behind gates, and the top's by a scan link between two of its
wider gates (run record "Closure after the power change").

Setup is given for functional paths, leaving out those from ``test_mode`` and ``scan_en``, which
every sign-off mode holds constant. Flat timing across the hierarchy meets
setup by 31.0 ps and hold by 6.5 ps in every mode. Quarter-load power is 38.3% of full load
against the limit of 40%.

Known risks
-----------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - risk
     - answer
   * - The one-cycle match over all entries must see an update accepted in the same cycle.
     - Equal ingress depth on all channels, the bypass from the ingress register into the match
       (D1), entry phase in flops. Checked in the pipeline model.
   * - GO, completion and held snoops race in the pipeline.
     - Held snoops are checked again every cycle on the current state. Pipeline model.
   * - The write-back SRAM port is shared by writes, snoop reads and pull reads.
     - Reads first, with the write buffer taking the port once it holds two beats or after one
       line read with a beat buffered. Releases wait for reads (D2) and pulls wait for both beats
       (D4).
   * - Eight 256-bit data paths converge on the spine under the M8 and M9 straps.
     - One-hot multiplexer along the spine on M4 and M6, M8 and M9 kept to power, one spare
       register allowed within the latency limit. The spine was widened to about 48 um after
       global routing overflowed at 40 um.
   * - Root clock enables cross the slice boundary.
     - Enable from a flop by the slice's pins, gate at the slice's clock root, a 250 ps budget
       checked at the root gate.
   * - Full load offers a write-back beat every cycle, and six write buffer credits, one of them
       held back by the registered ready, carry fewer beats into one slice per round trip, so
       runs of lines to one slice stall all write-back ingress and slow the refill of dirty
       slots.
     - Measured by the workload run. A deeper write buffer costs about 260 flops a place.
   * - At full load every DirtyEvict ends with two releases (its entry and its slot), one release
       per cycle in all, which is the whole ``cc_rel`` channel.
     - Measured by the workload run.
   * - Quarter load keeps most slice clocks running.
     - Fine-grained gates on at least 92% of flops. Measured on the final netlist.
   * - The slice is about 8% over its cell estimate at the smallest ``WB_ENTRIES``.
     - Its outline is derived from the synthesized area, and both levels stay well within their
       cell limits. The 18 chains hold its 7,873 flops at most 438 a chain.
   * - The slice's static drop reads 0.70% in the layout flow, over its 0.6% share.
     - The sum of both levels, 1.22%, is about half the 2.4% total. Sign-off's drop check, with
       the workload's activity, decides.
   * - The top meets setup at the slow corner by 15.4 ps in the flow and 19.9 ps in sign-off's
       slack check only.
     - Port registers held at their edges of the spine, late slice outputs at the end of their
       logic.

Functional ECO: a snoop in its line's last write-back beat's cycle
------------------------------------------------------------------

Release 2.0 folds this change into ``rtl/`` and the bench. The ECO's patches, configurations and
frozen tables stay at tag ``v1.2.1``, from which release 1.2.1 rebuilds, and the method below
stays for the next ECO with make rules that take a folder of patches (``ECO_DIR``).

Release 1.1 answers a snoop to a dirty line with its response after 6 cycles and its first chunk
after 9, but a snoop accepted in the same cycle as the last write-back beat of its line's
DirtyEvict gets its first chunk after 11. These are the figures of the bench's wake-ups
(``+test=latency`` and ``+test=wake``) on release 1.1, the same in every slice with the clock
running and stopped. The beat enters the write buffer at e3, on the edge at which the snoop enters
the match register, and the buffer writes it to the SRAM at e4. The match finds the slot's rows
not yet both written, so release 1.1 does not start the read from the match stage. The response
leaves as usual, the read goes into the snoop queue, the queue marks it ready at e5 once the table
has seen the write, and the read starts at e6, two edges late. With the beat one cycle ahead of
the snoop, its write lands before the match and the snoop takes the direct path (9 cycles).

Why the limit applies
~~~~~~~~~~~~~~~~~~~~~

Release 1.1 took the 11 cycles as a wait for the write buffer's port, which the 10-cycle limit,
stated with no earlier traffic, did not cover. By the order rule (D1), though, a beat accepted in
the snoop's own cycle is seen by the snoop, so the snoop meets a complete dirty line, just as with
the beat a cycle earlier. We therefore hold the 10-cycle limit for every snoop whose line's beats
were all accepted no later than the snoop itself.

A beat accepted after the snoop is data that did not exist when the snoop arrived. The snoop finds
its slot missing a chunk and is held until the beat is written, like any snoop held for a missing
chunk, and its latency is outside the limit. The interface gives this case as held (Design review,
R18).

The aim of 9 cycles
~~~~~~~~~~~~~~~~~~~

The stage table under `Pipeline`_ follows the built slice and the top's data merge. The SRAM takes
chunk 0's address at e4, the edge at which the response enters the slice's egress register, and
the word is on the SRAM's output in the next cycle. Loaded from there into the slice's egress
register at e5, it would follow the response one edge behind and reach the link at e7. The built
design takes two more edges. The word is caught in the line buffer at e5 and waits there for the
data merge's grant, which the top registers at e5 from the slice's ``data_request`` flop and the
slice registers again at e6. Chunk 0 enters the slice's egress register at e7 and the top's output
register at e8, and the link samples it at e9. The line buffer and the two grant registers are
where release 1.1's 9 cycles differ from the 7 of a direct path.

Every stage after the read's start is fixed, because ``data_request`` is set on the start edge and
the grant follows it. A later start therefore moves the first chunk by the same number of edges.
Release 1.1 starts the same-cycle case's read at e6, from the queue, which gives 11. The ECO
starts it at e4 from the match stage, as for every other dirty hit, and takes the unwritten row
from the write buffer at its capture edge, so nothing after e4 changes and the case comes to 9:

===== ====================================================== ======================================================
edge  release 1.1                                            ECO
===== ====================================================== ======================================================
e3    last beat into the write buffer, snoop into the        the same
      match register
e4    beat written to the SRAM, response into the slice's    SRAM takes row 0's address, ``data_request`` set,
      egress register, read queued                           response into the slice's egress register
e5    read marked ready in the queue                         row 0 captured, from the buffer's head if the beat
                                                             is chunk 0, top's grant register, SRAM takes row 1's
                                                             address
e6    SRAM takes row 0's address, ``data_request`` set       row 1 captured, from the buffer's head if the beat
                                                             is chunk 1, grant sampled, head beat written
e7    row 0 captured, top's grant register                   chunk 0 in the slice's egress register
e8    row 1 captured, grant sampled                          chunk 0 in the top's output register
e9    chunk 0 in the slice's egress register                 link samples ``d2h_data_valid`` high (9 cycles)
e10   chunk 0 in the top's output register
e11   link samples ``d2h_data_valid`` high (11 cycles)
===== ====================================================== ======================================================

The aim is 9, and the limit of 10 keeps the one cycle that a spare register in the spine may add
to the data path.

The way chosen
~~~~~~~~~~~~~~

Two ways were open, and the smaller one that can be shown correct is taken.

Control only
   The read would start from the match stage once the missing beat's SRAM write is certain to land
   before the read of its row. That condition is never met in time. A line read holds the single
   SRAM port on its start edge and the next one (the second read), and the write buffer writes only
   in a cycle without a read. A beat that is still in the buffer when the match stage would start
   the read cannot be written before both rows have been read. Control only therefore cannot give 9
   cycles. It could give 10 only by starting the read a cycle later from the match stage, which
   needs new pipeline state to carry the read across that cycle, and the queue path already gives
   11.

Forwarding
   The line buffer's capture takes a row from the write buffer when that row's beat has not been
   written yet. This gives 9 cycles with a 256-bit 2:1 selection after the SRAM's read data, on
   the slice's SRAM read path. That path has room. A timing report on release 1.1's sign-off
   database, with its extracted SS parasitics and the effective ``func`` constraints, gives the
   worst path from the write-back SRAM's read data to the line buffer
   (``u_data.u_sram.u_ram/rd_out[87]`` to ``u_data.line_second[0][87]``) +700 ps of setup slack
   at SS, with 240 ps of clock-to-output and the data arriving 439 ps after the edge. The
   selection costs tens of picoseconds there.

Forwarding is taken. The change is ``eco/last_beat/10_forward.patch``, on ``slice_queue``,
``slice_data`` and ``sram_wb``:

* The match stage starts the read without waiting for the slot's SRAM writes (``match_written``
  is gone). A read starts only while the write buffer holds at most one beat (``write_first``
  low), so at most one row of the line can still be unwritten, and it is then the buffer's head
  beat. With two or more beats buffered the read is not taken, and the snoop is queued as in
  release 1.1.
* No write takes the port in the read's two cycles, so the head beat stays at the head until
  both rows are captured. A capture takes the head beat in place of the SRAM's row when the
  buffer is not empty and the head's slot and chunk are the line's slot and the row being
  captured (``forward_beat``). The two captures never fall in one cycle, so one selection serves
  both.
* The forwarded beat is the SRAM's write data, ``write_word``, a new output of ``sram_wb``.
  Outside the memory test it is exactly the head beat, and the memory test holds the slice's
  functional logic in reset. A first version of the patch read the buffer's head place a second
  time, a 6:1 selection of 256 bits, and the netlist comparison below then found 1,864 new cells.
  The SRAM's write data is already computed in the release's layout and carried by its nets,
  which brought the count to 1,212, and reusing complements of the layout's nets through one
  inverter brought it to 1,026. Tying the net of the removed read condition, below, left 268.

The rules that protect a line while its read waits stay as they are. A slot is released only when
both its rows are written, no read of it is in its second cycle and no queued forward of it waits
(``release_blocked``). A GO_WritePull_Drop that the host sends after a forwarded response, while
the forward still waits for the port, therefore cannot free the slot or let a new allocation lend
its data (D2, Design review, R16). A GO_WritePull accepted in the snoop's cycle is seen by the
snoop, which answers as for a pulled write-back, and the pull's bogus bit is its slot's forwarded
bit (D1, Design review, R3 and R17).

The pipeline model holds the change, and checks at every capture that a line read returns the two
beats of exactly the allocation that its snoop matched (Protocol models, section Last write-back
beat). The bench checks the case's exact figure in every slice with the clock running and stopped,
with the line's two beats and the slot's previous line all different, so that a stale or foreign
row fails the run.

The ECO on the layout
~~~~~~~~~~~~~~~~~~~~~

The change is made as a functional ECO on the signed-off release 1.1 databases. The release's
RTL, now locked, and its layout scripts stay as they are and still rebuild release 1.1. The
patches under ``eco/last_beat/`` (the RTL change, and the bench's cases) are applied by
``make eco-sources`` in name order to a copy of the RTL, bench and models under
``build/eco/last_beat/src``, with no offset or fuzz allowed. The slice is then changed on its
routed release database:

=============== ==============================================================================
make target     step
=============== ==============================================================================
``eco-synth``   synthesis of the patched RTL with the release's operator choices
``eco-diff``    comparison of every endpoint of the routed release netlist with the patched
                synthesis, and the patch and the list of removed cells it gives
``eco-route``   new cells in and old cones out, placement and repair of the new cells, fill,
                and routing of the touched nets
``eco-final``   the flow's final stage and the GDS
``eco-views``   the slice's abstract and timing views from the ECO layout
``eco-top``     the top's release layout with the ECO slice's GDS merged in
=============== ==============================================================================

The endpoints are the register data pins, the SRAMs' inputs, the clock-gate enables (through the
registers' effective enables) and the output ports. Both netlists are simulated on the same
random values of the registers, SRAM outputs and inputs, and an endpoint whose values agree is
then compared by a SAT proof. An endpoint that differs, or whose proof is not decided, has
changed. The comparison fails on a register, port or macro that the two netlists do not share, so
a flop added by the patch would stop it.

Copying the patched cones behind every changed endpoint would rebuild each function that the read
condition reaches, because synthesis restructures the logic around a changed condition and little
of it then matches the layout's nets. The comparison therefore first looks for a rectification
point: a layout net which, with its loads tied to a constant, gives the patch's value at every
endpoint that it reaches. Candidates are the nets in the fan-in of the changed endpoints. Each is
tried on the random values and on counterexamples that the solver gives for the endpoints found
only by the proof, since random values do not reach the case. The best candidate is tied and the
whole comparison is run again, and the tie is kept only when the proof then leaves a strict
subset of the changed endpoints, with nothing undecided. The removed ``match_written`` term is
such a net, the output of the OR gate that ends ``|(match_forward_slots & slot_written)``, and
tying its two loads high fixes all 97 control endpoints, the SRAM's pins and the clock-gate
enables among them.

What is still changed, the 1,024 line buffer registers, takes the patched cells behind it, copied
in back to nets that are proved equal to nets of the layout. Where a needed function is the
complement of a layout net, one inverter is copied in instead of its cone. The released cells that
then drive nothing are removed and written to a list. ``make eco-diff`` gave:

==================================================== ========
changed endpoints in all                             1,121
changed register data pins                           1,105
changed clock-gate enables                           8
changed SRAM address pins                            6
changed SRAM chip select and write enable            2
changed endpoints found only by the proof            89
undecided proofs                                     0
cells that copying every changed cone would take     1,026
nets tied (pins moved onto one tie cell)             1 (2)
changed endpoints left after the tie                 1,024
new cells                                            268
released cells removed                               8
==================================================== ========

The new cells are the 256 two-input multiplexers of the line word, the forwarding select's
comparison (nine cells), its two inverters and the tie cell. ``make eco-diff-bad`` ties the same
net low and must see the proof turn it down.

The SRAM pins are among the changed endpoints because the port's schedule changes with the read
condition. A copy of the changed registers' cones alone would keep the old schedule on the SRAM's
pins (Design review, R19). The tie changes the condition where the schedule's logic reads it, so
the pins follow.

New cells are placed at the middle of their input nets, the tie cell at the middle of its loads,
and legalized with every released cell locked. Released cells are ``dont_touch`` during repair,
and so is every released net without a pin on a new cell. Repair can then buffer only the new
nets and the released nets that now also feed new cells, and size only new cells, and it leaves
alone the paths that the ECO did not touch, whose slack by estimate lies below the routed figure
that sign-off read. The new cones are repaired to 50 ps in the functional mode, since they were
built by synthesis alone and the slice may give up only 10 ps of its release slack, and again to
45 ps on the extracted routes. The touched nets lose their wires and are routed again, and then
come fill, the flow's final stage, the GDS and the views. No flop is added, so the scan chains and
the clock tree stay as they are and need no restitch or tree change. The slice's ports, pins and
outline do not change, so the top's own layout is not rebuilt. Its GDS is merged again with the
new slice GDS, and the top is signed off with the slice's new views, flat timing included.

Targets and sign-off
~~~~~~~~~~~~~~~~~~~~

Each level has its own sign-off configuration for the ECO, ``signoff/snoop_slice_eco.toml`` and
``signoff/snoop_responder_eco.toml``, with the same locked limits as the release and these goals:

============================================= ================================= =====================
goal                                          figure                            bound
============================================= ================================= =====================
first chunk of the same-cycle case, worst     ``bench_last_beat_data_cycles``   at most 10, both
over every slice, clock running and stopped                                     levels
cells added to the slice                      ``cells_added``                   at most 1,231
slice setup slack at SS                       ``setup_slack_ns``                at least 47.451 ps
============================================= ================================= =====================

The cell bound is what the patched synthesis gives for the changed cones, the 1,026 cells that
copying every changed cone would take, plus 20% for repair. The tie leaves 268 of them to copy,
so repair has the rest of the bound. The slack bound is the release's 57.451 ps less 10 ps. Hold
must be met at both levels as in the release.

Both configurations freeze what the ECO must not touch, starting from the release 1.1 database.
The slice keeps its ports, pins, pin order, outline, placement and clock tree, except the 8
removed cells. ``make eco-frozen`` writes that list into the slice's frozen table and fails when
the committed table differs from it. ``make eco-check-cones`` holds the list to the old cones.
It passes only when the list names exactly the released cells that the final layout lacks, each
in the fan-in of a changed endpoint, and no released logic cell is left driving nothing.
``make eco-check-cones-bad`` adds a cell that the ECO keeps to the list and must see the check
fail (Design review, R20). The top keeps its own netlist, placement, base layers, pins, pin order,
outline and clock tree, and its frozen netlist leaves out the slices' insides. The top's start is
release 1.1's routed top database, not its DEF: the ECO leaves the top's DEF unchanged, byte for
byte, and sign-off takes a start file equal to the final layout for no start at all. Sign-off's
OpenROAD reads no database of the router's newer schema, so ``make eco-top-start`` saves the DEF
that the router wrote from release 1.1's final database as a database in the open OpenROAD, and
stops on a DEF without routed wires. The frozen check then compares the top item by item.

Power of the three workloads, IR drop and MBIST on the final netlists are measured again on the
ECO layouts, and the hand-off views come from them.

With the ECO's sources the bench's wake-ups give 9 cycles to the first chunk in the same-cycle
case and with the beat a cycle ahead, in every slice with the clock running and stopped, and the
response stays at 6 (``bench_last_beat_data_cycles`` of 9 in the whole sign-off runs of both ECO
levels). The bench of the ECO fails release 1.1's RTL on these cases, at 11 cycles.

Power recovery for release 2.0
------------------------------

Release 1.2.1 draws 59.4 mW of standard-cell power at full load: 5.49 mW in each slice and
15.46 mW in the top's own cells, half of it clock. At full load every slice's root gate is open
in every cycle, but a slice receives only an eighth of the snoops and beats, so most of its
register groups load in few cycles while the tree still drives every small gate's clock pin. At
the top the 256-bit beat bus runs from the east ingress along the whole spine, and its repeaters
switch for every beat, whichever column it is for. Release 2.0 takes both out, with the outlines
that the smaller netlist then gives. Its targets are set on standard cells alone at each level
(sign-off's ``power_mw - macro_power_mw``, Design review, R26): at most 4.4 mW in a slice and
14.5 mW in the top's own cells. Quarter load stays at most 40% of full load for the block, aimed
at 38% (R25), and idle at most 15%. Latency, throughput, the interface and the bench are unchanged.

Changes
~~~~~~~

1. Slice gates. Synthesis gives one ICGx4 to each register group that loads together, up to 32
   flops, as at the top, with the tree built below it: 349 gates and the root gate in place of
   1,287. The entry flags, which had an enable for each bit and so no gate (544 flops), now load
   under one enable per entry, the OR of the enables that their bits had, the reset force
   included. A flag can change on an edge with no message for its entry (a beat's SRAM write, a
   pull's last beat on a data-merge grant, a release held until the last forward has read the
   SRAM), so an enable made from the entry's messages would leave a slot unreleased (R23). Every
   register keeps its name and next state. 77 flops stay on the root gate alone, because they load
   in every cycle (the ingress valids, ``reset``, ``busy``, the credit and error flags and the
   egress valids).
2. Top gates. The slices' and link's credit counters, the MBIST fail flags, its sequencer and its
   broadcast load only when their value changes, with the core reset as a forced load, and gain
   gates: 91 more flops, 4,904 of 5,379 behind gates. The other 475 keep loading every cycle.
   Synthesis gives no gate where the enable reads a slice's output or the link's ready and the
   register also takes the core reset (queue counts, ``pending_count``, the clock enables'
   ``remaining``, the error counts, whose clear also reads the register clock's toggle), or where
   the enable is late, and single valids, pulses, readies and the reset pipeline change nearly
   every cycle under load or must sample every cycle. ``clk_en`` is timed to the slices' root
   gates and stays as it is.
3. Write-back steering. The beat bus is cut at the columns. Column 3 is next to the east ingress,
   and the segment towards column c - 1 is the segment at column c ANDed with ``wb_beyond[c]``, a
   flop that the ingress loads with the beat and that says the beat is for a column west of c.
   Every slice still receives its beats through the ingress and steering registers, and the bus
   keeps its one-cycle path with one AND a segment. In the full-load run the segments into
   columns 2, 1 and 0 toggle 101, 70 and 39 bits a cycle against 125 on the whole bus before,
   63% of the bus's toggles weighted by length. A segment that holds its last value would save a
   little more (58%), but it needs 768 storage bits, and flops would add a register stage.
4. Scan. The top's chains are stitched again after the tree, by gate group first and location
   second, as since release 1.1, and the slice keeps its restitch by gate.
5. Boundary hold. The slice's inputs launched by top registers get a minimum input delay of
   30 ps (below), which took the slice's hold buffers from 1,601 to 653 on the same netlist.
6. Outlines. The floorplan script derives the slice's outline for 54% starting utilization from
   the new netlist again, and the top's from the slice (below).
7. Hold recovery. The top's hold repairs run before the detailed route on estimated wires, and
   the global-route estimate puts the top's gated registers up to 100 ps later than the routed
   wires do, so most of their buffers sat on paths with far more slack than they needed. After
   the detailed route, the top's flow measures the hold slack through every hold buffer on
   extracted wires, one corner a session, takes out the buffers that leave at least 15 ps on
   every path (25 ps on paths from input ports) and routes the touched nets again (below).

Boundary hold budget
~~~~~~~~~~~~~~~~~~~~

Every functional slice input is launched by a top register: the column's steering register, the
credit and clock enable flops, the MBIST broadcast and the reset pipeline. Its data reaches the
slice pin after that register's clock-to-output and its wire, so a minimum input delay of zero,
counted like the other budgets from the mean clock arrival at the slice's registers, asks for
hold buffers that the boundary does not need. ``make boundary-launch`` measures the launch in
flat timing of release 1.2.1's layouts, each corner in its own session: for each input, the
earliest arrival at the output of the top cell that drives the pin, less the early mean clock
arrival of that copy's registers, less the derate that flat timing charges on the top's part of
the clock (the spread of early and late arrival at the slice's clock pin, less the common-path
credit). The slice's own derates and its 8 ps hold uncertainty are left to its own check, so
neither is counted twice. The smallest figure over the eight copies:

=================================== ======= ========= =========
group                               ports   FF (ps)   SS (ps)
=================================== ======= ========= =========
snoop                               59      52.2      115.3
GO                                  21      49.4      124.3
request                             96      48.2      113.1
write-back beat                     263     48.1      112.1
credits                             3       51.4      125.6
MBIST broadcast and ``mbist_mode``  11      66.7      139.9
``rst_n``                           1       76.6      167.0
``clk_en``                          1       44.8      109.5
=================================== ======= ========= =========

The figure scales with the corner, but one constraint file serves both, so the smaller corner
sets it: 48 ps at FF. The slice keeps 18 ps of that as margin, for the 4 to 6 ps by which hold
inside a block reads worse flat than alone and for a top that is laid out again, and takes 30 ps
for every input that a top register launches. ``scan_in[*]``, ``scan_en`` and ``test_mode`` come
from the top's ports with nothing between, and keep zero. ``clk_en`` keeps zero too, because its
hold check is at the root gate, which has more than 100 ps of hold at FF. The slice's flow writes
the hold by input port at both corners after the tree and before repair
(``4_cts_tree_boundary_hold.txt``), and flat timing checks hold at SS and FF in every mode, shift
included, so a top that launches earlier fails there.

Flat timing counts the top's own ports from the mean arrival over every register of the block.
On the release 2.0 layouts that mean comes 15 ps ahead of the top's own registers at FF and 10 ps
at SS, because the slices' registers sit a little earlier than the top's, while sign-off counts
from the top's own registers. The hold recovery therefore keeps 25 ps on paths from input ports
and gives input-port paths under 20 ps a buffer before their endpoint, which took flat timing's
two misses at test ports (hold at the first flop behind ``scan_in[155]`` by 2.4 ps at FF, and
setup at ``scan_out[67]`` by 4.8 ps at SS, through six hold buffers) to +5.3 and +35.7 ps.

Hold recovery
~~~~~~~~~~~~~

The top's tree and global-route stages repair hold on estimated wires, with both corners in one
session. The global-route estimate puts the top's registers behind clock gates later than the
routed wires do: on one path from a slice output to a data-merge queue register the register's
clock read 108 ps later and the slice's clock pin 48 ps later than on the extracted layout, so
the path showed 80 ps of hold slack where the layout has 137 ps. With both corners loaded, the
generated ``axi_clk`` also takes the slow corner's latency at the fast one. On release 2.0's
first routed top the 4,828 hold buffers all sat on paths with at least 22.8 ps of slack at FF,
and the 2,617 on slice outputs on paths with a median of about 110 ps.

The stage after the detailed route (``make top-hold-recovery``) times the routed top with
extracted wires and the constraints sourced anew, one corner a session. It takes the hold buffers
in the order of their arrival, upstream first, and takes out a buffer where, at SS and at FF, its
own delay plus that of the buffers already taken out above it stays within the worst hold slack
through it less 15 ps, and within the worst slack from an input port through it less 25 ps.
Above it means in its own tree and on those two worst paths, because trees can follow one another
behind logic: on the first top of release 2.1 one port path passed four trees, and walked one
tree at a time they took out 153 ps of its 137 ps. The margin of 15 ps covers the 4 to
6 ps by which hold inside a block reads worse in flat timing, and the changed wires. The port
margin adds the 10 to 15 ps by which flat timing reads the ports earlier. Input-port paths under
20 ps get a buffer before their endpoint. The loads of each buffer taken out move to its input
net, only the touched nets are routed again, and the stage measures both corners once more and
stops on any hold miss. A buffer whose load is a cell that the flow holds (a ``clk_en`` flop by a
slice's pins) stays, and a held net (the scan enable's tree) gets no buffer. On release 2.0's top
it took out 3,037 buffers, added 5 and left +13.6 ps of hold at FF, and the top's own cells drew
0.44 mW less.

A setup swap follows it (``make top-setup-swap``). The flow's final report reads the top's setup
with its own parasitics, and on release 2.1's first top sign-off read a path from
``d2h_rsp_ready`` 10 ps worse, 4.4 ps short. The stage times the routed top at SS on extracted
wires with the memory test's constraints, which time every functional path and ``mbist_mode``'s
edges, and moves each RVT or LVT cell other than registers and clock gates on a path under 20 ps
to its SLVT twin. The twins share outline and pins, so no cell moves and no wire changes. The
stage then measures hold at both corners again and stops on a miss.

Outline
~~~~~~~

The slice's formula is the one above (Floorplan, Slice) with the synthesized area of the new
netlist: 4,135.8 um2 of cells, 573.9 um2 of scan growth and 1,624.2 um2 of SRAMs need a core of
11,729.6 um2 at 54%. With the spine at the 50 um that the top's routing needs, the shape for a
1.4 : 1 top is w = 0.7 h + 10.5 um, and the script rounds the core to the site and to row pairs.

============================= ====================== ======================
size                          release 1.2.1          release 2.0
============================= ====================== ======================
slice die                     98.874 x 126.360 um    97.848 x 124.740 um
slice core                    96.714 x 124.200 um    95.688 x 122.580 um
starting utilization          54.44% (frozen)        54.00%
channel between slices        11.718 um              11.880 um
spine height                  49.14 um               49.95 um
top die                       451.44 x 322.38 um     447.984 x 319.950 um
aspect                        1.400                  1.400
top area                      0.1455 mm2             0.1433 mm2
============================= ====================== ======================

Pins, macros, the power grid, the bumps and the straps are placed by query, so they follow the
new outlines without an edit. The die-area goals of the frozen outlines (12,494 and 145,536 um2)
stay as ceilings.

Power by level and class
~~~~~~~~~~~~~~~~~~~~~~~~

Standard-cell power in mW, from the power runs of the three workloads on the final layouts of
release 1.2.1 and release 2.0 (Snoop responder power, which gives the runs):

============================ ===================== =====================
level and class              1.2.1 full / quarter  2.0 full / quarter
============================ ===================== =====================
slice, root and tree         2.810 / 1.109         1.656 / 0.654
slice, gates and below       0.669 / 0.250         0.520 / 0.197
slice, flops                 1.179 / 0.405         0.951 / 0.305
slice, logic                 0.830 / 0.264         0.729 / 0.230
slice, each                  5.489 / 2.028         3.855 / 1.386
top, clock                   2.239 / 1.682         2.320 / 1.761
top, flops                   3.663 / 1.557         3.558 / 1.437
top, logic                   9.555 / 2.703         8.282 / 2.374
top, own cells               15.456 / 5.942        14.159 / 5.573
whole block                  59.37 / 22.17         45.00 / 16.66
============================ ===================== =====================

Quarter-load arithmetic
~~~~~~~~~~~~~~~~~~~~~~~

Removing power whose own quarter-to-full share lies below the block's ratio raises the ratio.
The slices' gates save 12.25 mW at full load and 4.86 mW at quarter load (39.7%), the beat bus
1.38 and 0.35 mW (25%), and the slices' boundary budget and smaller netlist 0.81 and 0.27 mW
(34%), while the top's other units drew 0.56 and 0.23 mW more. With release 1.2.1 at 37.3%, the
plan expected about 37.7% and aims at 38%, two points under the 40% limit. The hold recovery then
took 0.44 and 0.15 mW (33%) out of the top. The built layouts give 37.0% for the block (35.9% for
a slice, 39.4% for the top's own cells) and 6.3% at idle.

Targets and results
~~~~~~~~~~~~~~~~~~~

================================================ ================= ========================
target                                           bound             release 2.0
================================================ ================= ========================
standard cells of a slice, full load             at most 4.4 mW    3.855 mW
standard cells of the top's own cells, full load at most 14.5 mW   14.159 mW
quarter load, block                              at most 40%       37.0% (aim 38%)
idle, block                                      at most 15%       6.3%
setup and hold, both levels, sign-off            at least 0        met
flat timing, every mode, SS and FF               at least 0        met, +5.3 ps worst
================================================ ================= ========================

Before the hold recovery the top's own cells missed their goal by 0.10 mW. Three layouts of the
top on the final slice drew 14.60, 14.93 and 14.86 mW with hold margins of 5, 20 and 0 ps in the
flow's repairs, whose buffers were the cause. The recovery took 3,037 of them out after routing,
and the top's own cells drew 14.159 mW in its whole sign-off run.
