Snoop responder interface
=========================

The snoop responder answers host snoops for device-attached lines on one x16 CXL port. It sees
the device's outstanding requests and dirty write-backs through the cache controller's ports, and
the host's snoops and GO messages through the link layer's. This document gives every port and
register, the outcome of every message, and the order in which messages take effect. A testbench
can be written from it alone.

All ports of the top, ``snoop_responder``, are sampled and driven on the rising edge of ``clk``,
except the AXI4-Lite ports, which use ``axi_clk`` (every other ``clk`` edge, see `Clocks`_).
Every channel is a valid/ready channel: a transfer happens at a rising edge at which both
``valid`` and ``ready`` are high. A source must hold ``valid`` and its fields until the transfer.
Every ``ready`` and every ``valid`` driven by the block comes from a flop.

Addresses are line addresses: ``addr[45:0]`` carries system address bits 51 to 6. The slice that
owns a line is given by address bits 8 to 6, which are ``addr[2:0]``.

Clocks
------

=============== ========= ==========================================================
clock           period    source
=============== ========= ==========================================================
``clk``         1.0 ns    port ``clk``
``axi_clk``     2.0 ns    ``clk`` gated by ``axi_phase``: it passes the ``clk`` pulse
                          that follows a cycle in which ``axi_phase`` was sampled high
``scan_clk``    10 ns     port ``clk`` in scan shift
=============== ========= ==========================================================

``axi_phase`` must be high in every other ``clk`` cycle, in the cycle that ends on an ``axi_clk``
rising edge. The AXI master is clocked by the same edges. ``axi_clk`` runs through both resets.

Top ports
---------

Clock, reset and test
~~~~~~~~~~~~~~~~~~~~~

====================== ===== ======= =========================================================
port                   dir   width   meaning
====================== ===== ======= =========================================================
``clk``                in    1       core clock
``rst_n``              in    1       core reset, low active, synchronous to ``clk``
``axi_phase``          in    1       ``axi_clk`` phase, see `Clocks`_
``s_axi_aresetn``      in    1       register reset, low active, synchronous to ``axi_clk``
``test_mode``          in    1       scan test: every clock gate open
``scan_en``            in    1       scan shift enable
``scan_in``            in    156     scan chain inputs (144 for the slices, 12 for the top)
``scan_out``           out   156     scan chain outputs
``mbist_mode``         in    1       memory test mode
``mbist_start``        in    1       starts a memory test while ``mbist_mode`` is high
``mbist_done``         out   1       memory test finished
``mbist_fail``         out   1       some memory failed the last test
====================== ===== ======= =========================================================

Link layer, H2D Req (snoops)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

====================== ===== ======= =========================================================
``h2d_req_valid``      in    1
``h2d_req_ready``      out   1
``h2d_req_opcode``     in    3       SnpData ``3'b001``, SnpInv ``3'b010``, SnpCur ``3'b011``
``h2d_req_addr``       in    46      line address
``h2d_req_uqid``       in    12      returned on the response and on the data
====================== ===== ======= =========================================================

Any other opcode is answered as SnpCur.

Link layer, H2D Rsp (GO)
~~~~~~~~~~~~~~~~~~~~~~~~

====================== ===== ======= =========================================================
``h2d_rsp_valid``      in    1
``h2d_rsp_ready``      out   1       low only in reset and in ``mbist_mode``
``h2d_rsp_opcode``     in    4       GO ``4'b0100``, GO_WritePull ``4'b0101``,
                                     GO_WritePull_Drop ``4'b1000``
``h2d_rsp_state``      in    4       GO's cache state: I ``4'b0011``, S ``4'b0001``,
                                     E ``4'b0010``, M ``4'b0110``, Error ``4'b0100``
``h2d_rsp_cqid``       in    12      the request entry
``h2d_rsp_uqid``       in    12      GO_WritePull: the UQID for the pulled data
====================== ===== ======= =========================================================

Other H2D Rsp opcodes are accepted and ignored. The link layer also gives every H2D Rsp to the
cache controller.

Link layer, D2H Resp
~~~~~~~~~~~~~~~~~~~~

====================== ===== ======= =========================================================
``d2h_rsp_valid``      out   1
``d2h_rsp_ready``      in    1
``d2h_rsp_opcode``     out   5       RspIHitI ``5'b00100``, RspVFwdV ``5'b10110``,
                                     RspIFwdM ``5'b01111``
``d2h_rsp_uqid``       out   12      the snoop's UQID
====================== ===== ======= =========================================================

Link layer, D2H Data
~~~~~~~~~~~~~~~~~~~~

====================== ===== ======= =========================================================
``d2h_data_valid``     out   1
``d2h_data_ready``     in    1
``d2h_data_uqid``      out   12      the snoop's UQID, or the GO_WritePull's
``d2h_data_chunk``     out   1       0 for bytes 0 to 31 of the line, 1 for bytes 32 to 63
``d2h_data_bogus``     out   1       pulled data of a line that a snoop already forwarded
``d2h_data_data``      out   256     beat
====================== ===== ======= =========================================================

A line always leaves as chunk 0 then chunk 1 in consecutive transfers, with no other beat
between them.

Cache controller, requests and completions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

====================== ===== ======= =========================================================
``cc_req_valid``       in    1
``cc_req_ready``       out   1       low only in reset and in ``mbist_mode``
``cc_req_complete``    in    1       0 allocates a request entry, 1 completes one
``cc_req_cqid``        in    12      bits 7 to 5: slice, bits 4 to 0: entry
``cc_req_addr``        in    46      allocation: the line address
``cc_req_opcode``      in    5       allocation: the D2H Req opcode (table below)
``cc_req_tag``         in    24      allocation: the controller's tag, returned at release
``cc_req_slot``        in    5       allocation of a DirtyEvict: its write-back slot
====================== ===== ======= =========================================================

A completion uses only ``cc_req_cqid``. The accepted request opcodes are:

=================== ========= ========================================
opcode              code      entry ends at
=================== ========= ========================================
RdCurr              ``5'h01`` completion (no GO is sent for it)
RdOwn               ``5'h02`` GO and completion, in either order
RdShared            ``5'h03`` GO and completion, in either order
RdAny               ``5'h04`` GO and completion, in either order
RdOwnNoData         ``5'h05`` GO and completion, in either order
CLFlush             ``5'h08`` GO
DirtyEvict          ``5'h0A`` GO_WritePull or GO_WritePull_Drop
CleanEvictNoData    ``5'h0B`` GO
=================== ========= ========================================

RdOwnNoData takes a completion like the reads, because after its GO the cache may hold the line
although no data comes. CleanEvict is not used: the host may pull its data, which this block
does not hold, so the device drops clean lines with CleanEvictNoData, and an allocation of
CleanEvict is an error. ``cc_req_cqid[11:8]`` is stored at allocation and returned at release,
and ignored on a GO or a completion.

Cache controller, write-back beats
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

====================== ===== ======= =========================================================
``cc_wb_valid``        in    1
``cc_wb_ready``        out   1
``cc_wb_slot``         in    8       bits 7 to 5: slice, bits 4 to 0: slot
``cc_wb_chunk``        in    1       0 for bytes 0 to 31, 1 for bytes 32 to 63
``cc_wb_data``         in    256
====================== ===== ======= =========================================================

Cache controller, releases
~~~~~~~~~~~~~~~~~~~~~~~~~~

====================== ===== ======= =========================================================
``cc_rel_valid``       out   1
``cc_rel_ready``       in    1
``cc_rel_slot``        out   1       0: a request entry, 1: a write-back slot
``cc_rel_cqid``        out   12      request entry: the CQID given at allocation;
                                     slot: ``{4'b0, slice, slot}``
``cc_rel_tag``         out   24      request entry: the tag given at allocation; slot: 0
====================== ===== ======= =========================================================

A request entry or slot may be allocated again only after its release has been transferred.

AXI4-Lite slave
~~~~~~~~~~~~~~~

``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[7:0]``, ``s_axi_wvalid``,
``s_axi_wready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``, ``s_axi_bvalid``,
``s_axi_bready``, ``s_axi_bresp[1:0]``, ``s_axi_arvalid``, ``s_axi_arready``,
``s_axi_araddr[7:0]``, ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata[31:0]``,
``s_axi_rresp[1:0]``, all on ``axi_clk``. The slave takes one write and one read at a time. An
address whose bits 1 to 0 are not zero gets SLVERR (``2'b10``) whether or not a register is there,
and any other address with no register gets DECERR (``2'b11``). Neither changes anything. A write
to a read-only register is ignored with OKAY, and a read of ``COMMAND`` returns 0 with OKAY.
Writes honour ``s_axi_wstrb``.

Registers
---------

======== ============= ====== ============== ==============================================================
offset   name          access reset          fields
======== ============= ====== ============== ==============================================================
``0x00`` ``ID``        RO     constant       ``0x534E0100``
``0x04`` ``CTRL``      RW     ``0x100``      [7:0] ``HYSTERESIS``: cycles a slice clock stays on after the
                                             slice goes idle; [8] ``GATE_EN``: 1 lets idle slices stop
``0x08`` ``COMMAND``   WO     --             [0] ``CLEAR_ERRORS``: writing 1 clears the error counters once
``0x0C`` ``STATUS``    RO     --             [0] ``MBIST_DONE``, [1] ``MBIST_FAIL``, [2] ``CORE_RESET``
                                             (some stage of the core reset is active, or
                                             ``mbist_mode`` is high),
                                             [15:8] slice clock enables, [23:16] slice busy flags
``0x10`` ``MBIST``     RO     --             [15:0] sticky fail per memory: bit 2s the write-back SRAM of
                                             slice s, bit 2s+1 its request SRAM
``0x20`` ``ERR_CQID``  RO     0              [15:0] allocations whose CQID slice differs from the address
``0x24`` ``ERR_GO``    RO     0              [15:0] GO messages that break the rules below
``0x28`` ``ERR_CMP``   RO     0              [15:0] completions that break the rules below
``0x2C`` ``ERR_ALLOC`` RO     0              [15:0] allocations of an occupied entry or slot, of a slot
                                             number beyond the slots built, or with another opcode
``0x30`` ``ERR_WB``    RO     0              [15:0] beats for a free slot, a slot beyond those built, or a
                                             chunk already written
======== ============= ====== ============== ==============================================================

Error counters saturate at ``0xFFFF``. They count in ``clk`` and add the events of every slice in
the same cycle, so no event is lost. Unlisted bits read 0 and ignore writes.

Message outcomes
----------------

Request entries
~~~~~~~~~~~~~~~

An allocation writes the entry named by ``cc_req_cqid[4:0]`` in slice ``cc_req_cqid[7:5]``. The
entry then has its line address and two flags, GO and completion, both clear. A GO sets the GO
flag, a completion sets the completion flag. The entry ends as the opcode table says, and is then
released on ``cc_rel``. An entry is free from the edge at which it ends, and a slot from the edge
at which the slice releases it, although the release may still wait for ``cc_rel``. A completion
for an entry that has ended is therefore counted in ``ERR_CMP``. A slice releases its ended
entries in round-robin order from the last one released, and its freed slots likewise, and entry
and slot releases take turns while both wait, so no release waits for more than one release of
each other entry and slot of its slice.

A DirtyEvict names its write-back slot. From its allocation the slot, not the request entry,
answers snoops for the line, and the request entry takes part in no snoop lookup. Its slot must
have been free and becomes allocated with the DirtyEvict's address. The allocation and the two
two beats may come in either order, each in a cycle after the one in which the allocation was
accepted.

GO on an entry:

===================== ======================= ============================================
GO kind               entry                    action
===================== ======================= ============================================
GO                    read or no-data request  sets GO; cached if the state is S, E or M
GO_WritePull          DirtyEvict               the slot's data is pulled (below); entry ends
GO_WritePull_Drop     DirtyEvict               the slot is freed without data; entry ends
===================== ======================= ============================================

These are errors, counted in ``ERR_GO`` and otherwise ignored: any GO for a free entry, a second
GO, a GO for RdCurr, GO_WritePull or GO_WritePull_Drop for an entry that is no DirtyEvict, and a
plain GO for a DirtyEvict. A completion for a free entry, a second completion, or a completion of
a DirtyEvict is counted in ``ERR_CMP`` and ignored. An allocation whose ``cc_req_cqid[7:5]``
differs from ``cc_req_addr[2:0]`` is counted in ``ERR_CQID`` alone, whatever other rule it breaks,
and ignored.

The cache controller keeps these rules, which the responder relies on and does not check:

* It allocates an entry before it sends the request to the host.
* It completes a request only when the device's cache no longer holds the line in a way that a
  snoop must see: it has dropped the line, or the allocation of the line's DirtyEvict has been
  accepted no later than the completion.
* It completes a request whose GO has arrived within a bounded time, whatever else happens,
  because a snoop to the line is held until then.
* It sends no new request for a line until it has seen the GO of that line's DirtyEvict.
* It allocates a request that can take ownership only while another request entry of the slice
  stays free, so that the line's DirtyEvict can always be allocated.

The link layer delivers a GO no later than any snoop to the same line that the host sent after
it.

Snoops
~~~~~~

A snoop is answered from the state that every earlier message has left (see `Order`_):

======================================================= ============================================
the snoop finds                                         outcome
======================================================= ============================================
nothing                                                 RspIHitI
a request whose GO has not arrived, or arrived with     RspIHitI
state I or Error, or a RdCurr
a request whose GO arrived cached and whose completion  held; answered when the state changes
has not
a DirtyEvict slot with both chunks written, not         SnpData or SnpInv: RspIFwdM and the line,
forwarded                                               and the slot is marked forwarded.
                                                        SnpCur: RspVFwdV and the line
a DirtyEvict slot still missing a chunk                 held until both chunks are written
a slot already forwarded                                RspIHitI
only a slot whose GO_WritePull or GO_WritePull_Drop     RspIHitI
has been accepted
======================================================= ============================================

A held snoop is looked up again on every change of state, and answered from the new state. A
snoop held for a missing chunk and a GO_WritePull accepted while it is held may end either way,
and the order is free: the snoop gets RspIFwdM and the pulled line is bogus, or the snoop gets
RspIHitI and the pull carries the line. The
controller keeps at most one live request entry (DirtyEvict aside) and one live slot for a line.
If a line has both a slot that still answers snoops and a request entry, the slot decides. Once
the slot's GO_WritePull or GO_WritePull_Drop has been accepted, the request entry decides.

The response leaves on ``d2h_rsp`` and the line, if any, on ``d2h_data`` with the snoop's UQID,
chunk 0 first, ``bogus`` low. The response and the line of one snoop may leave in either order.
Responses to snoops for the same line leave in the order the snoops were accepted, and so do their
lines. A pull's line may leave before or after them. Responses for different lines, and data for
different lines, may leave in any order.

Write-back slots
~~~~~~~~~~~~~~~~

A beat is written into the slot's SRAM line. A beat for a free slot, for a slot number at or
beyond the slots built, or for a chunk already written since allocation is counted in ``ERR_WB``
and dropped.

GO_WritePull sets the line's data to be pulled and stops the slot from answering snoops. Once both
chunks of the slot are written, its line leaves on ``d2h_data`` with the GO_WritePull's UQID and
with ``bogus`` high if a snoop has forwarded the line before the GO_WritePull took effect. Then the
slot is released. GO_WritePull_Drop stops the slot from answering snoops and releases it once both
chunks have been written, so the controller sends both beats of every DirtyEvict, dropped or not. A
slot is released only once every snoop forward and pull of it has read the SRAM, so a slot that is
allocated again can never lend its new data to an older snoop.

When snoop data and pull data of one slice wait together, the slice sends them a line at a time in
turn. Pulls that are ready together start in round-robin order of their slots from the last slot
pulled, so a pull waits for at most one pull of each other slot. Whenever its write buffer holds a
beat, the slice gives the SRAM port to the buffer after at most one line read, so a stream of snoop
reads can't hold back a line whose last beat is still buffered. The top grants lines in round-robin
order over the slices that have a line ready at the grant, and lines leave in the order of their
grants, so after a stall of D2H Data the lines granted before it leave first.

Order
~~~~~

All messages take effect in the order they were accepted at the ports. An allocation, completion,
write-back beat or GO accepted in cycle t is seen by every snoop accepted in cycle t or later. A
snoop and any of these accepted in the same cycle: the snoop sees it. Messages accepted in the
same cycle on two of the three input channels other than H2D Req touch different entries or slots,
or their order is free.

Malformed messages take no effect beyond their counter.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

Latency counts clock edges from the snoop's handshake to the first edge at which the link samples
the response's, or the first chunk's, ``valid`` high, with every output ready and no earlier
traffic. It is 6 cycles for a response and 9 for the first chunk, also when the snoop's slice has
stopped its clock. The limits are 8 and 10.

The same figures hold, with no other traffic, for a snoop to a dirty line whose write-back beats
were all accepted no later than the snoop. A snoop accepted in the same cycle as the last
write-back beat of its line's DirtyEvict sees that beat (see `Order`_), and gets its response after
6 cycles and its first chunk after 9, as it does with the beat one cycle ahead, with the slice's
clock running and stopped. A beat accepted after the snoop is not seen by it. The snoop is then
held until both chunks are written, like any held snoop, and its latency is outside the limits.
Release 1.1 gave the same-cycle case its first chunk after 11 cycles, because there the beat's SRAM
write went ahead of the snoop's read of the line.

The block accepts one snoop per cycle and sends one beat per cycle. ``h2d_req_ready`` falls when
some slice has fewer free places for snoops than may still arrive, and ``cc_wb_ready`` falls when
some slice's write buffer is nearly full. Both rise again without any action from outside.

Port timing
~~~~~~~~~~~

The link layer's ports have 400 ps of the cycle outside the block, the cache controller's 550 ps,
and the AXI4-Lite ports 900 ps of the 2 ns ``axi_clk`` cycle, counted from the mean clock arrival
at the block's registers. ``rst_n`` comes from the clock source on the west edge with the same
400 ps as the link. ``axi_phase`` comes from there too but has 250 ps, because it ends at the
``axi_clk`` gate, a root clock gate that is clocked ahead of the registers. The test ports
(``test_mode``, ``scan_en``, ``scan_in``, ``mbist_mode``, ``mbist_start``, ``scan_out``,
``mbist_done`` and ``mbist_fail``) have 500 ps in every mode, in scan shift too, where the
``scan_clk`` cycle is 10 ns.

The 500 ps hold because the chip's test controller launches every test input from a register
clocked by the block's clock source and captures every test output in one, beside the south edge.
The tester's own delays (its channel skew, the board and the chip's pads, several nanoseconds at
100 MHz) end at those registers and are the controller's to budget, so only the register's
clock-to-output, the wire to the edge and one buffer remain outside the block. Half the 1 ns
core cycle is given to these, which leaves room for the controller's placement, and the same
figure serves at ``scan_clk``, where it leaves the block 9.5 ns. A test port driven straight
from a pad does not meet this budget. For hold the block counts on nothing outside (0 ps).

Resets and modes
----------------

Core reset
~~~~~~~~~~

``rst_n`` low clears every table, queue and pipeline of the slices and the top, and the MBIST
results. It leaves the registers and error counters alone. Let R be the first ``clk`` edge at
which ``rst_n`` is sampled high after being low. ``h2d_req_ready``, ``h2d_rsp_ready``,
``cc_req_ready`` and ``cc_wb_ready`` are low up to and including edge R+3 and high at edge R+4,
the first edge at which a transfer can happen. ``d2h_rsp_valid``, ``d2h_data_valid`` and
``cc_rel_valid`` are low from the first edge at which ``rst_n`` is sampled low until traffic
resumes. A snoop accepted before the reset is never answered after it.

``rst_n`` may be low for a single edge. Let L be the first edge at which ``rst_n`` is sampled
low, or ``mbist_mode`` high. Every ``ready`` falls within two edges of L, and every functional
input transfer from L on is discarded. An output transfer at L is a normal transfer, so a line
whose chunk 0 leaves at L has no chunk 1, and the link layer drops it. The error of a message
accepted fewer than four edges before L is not counted, except in ``ERR_CQID``, which counts at
the top. Every error of a message accepted four or more edges before L is counted.

Register reset
~~~~~~~~~~~~~~

``s_axi_aresetn`` low, for at least two ``axi_clk`` edges, returns every register to its reset
value and clears the error counters, while traffic goes on. ``s_axi_bvalid`` and ``s_axi_rvalid``
are low from the first ``axi_clk`` edge after ``s_axi_aresetn`` is sampled low. ``s_axi_awready``,
``s_axi_wready`` and ``s_axi_arready`` are low while ``s_axi_aresetn`` is sampled low. The first
transfer can happen at the ``axi_clk`` edge after the first one at which ``s_axi_aresetn`` is
sampled high. A transfer in progress is abandoned.

Clock gating of slices
~~~~~~~~~~~~~~~~~~~~~~

With ``GATE_EN`` set, a slice's clock stops when the slice has been idle for ``HYSTERESIS``
cycles and no message is on its way to it. A message to a stopped slice starts its clock with no
loss of latency. Gating is invisible at the ports, except in power.

``HYSTERESIS`` resets to 0. A new value takes effect in a slice with its next message, or sooner
while the slice is busy, and a count already running finishes. Waking a slice costs no latency,
so a clock kept on after the slice's work ends only draws power, and the power targets hold with
every register at its reset value.

Memory test
~~~~~~~~~~~

``mbist_mode`` high holds the functional logic in reset, with every functional ``ready`` and
``valid`` low, and gives the 16 SRAMs to the memory test. ``mbist_start`` sampled high while
``mbist_mode`` is high and no test runs starts a March C- test of every SRAM: write 0 up; read 0
and write 1 up; read 1 and write 0 up; read 0 and write 1 down; read 1 and write 0 down; read 0.
``mbist_done`` rises when it ends. ``mbist_fail`` is high when some memory returned a wrong
word. The test steps through 64 word addresses. The request SRAMs take part only at addresses 0
to 31, each element of the test touching them in the same order. When ``mbist_mode`` falls, the
core reset runs as if ``rst_n`` had just risen (edge R is the first edge at which ``mbist_mode``
is sampled low). ``mbist_done``, ``mbist_fail`` and ``MBIST`` keep their values through that
reset, and clear when a test starts or ``rst_n`` is low. Snoops accepted before ``mbist_mode``
rose are not answered.

Scan
~~~~

With ``test_mode`` high every clock gate passes the clock, and with ``scan_en`` high as well
``scan_in[i]`` shifts to ``scan_out[i]``. The scan chains are stitched in the layout; in the RTL
``scan_out`` is tied low. Each chain holds at most 550 flops.

The slice
---------

The slice ``snoop_slice`` is hardened once and placed eight times. Its ports are registered on
both sides of its boundary, except the data merge and ``clk_en``. Until its reset has acted, the
slice's outputs are undefined, and the top ignores them while its reset pipeline runs.

====================== ===== ======= =========================================================
port                   dir   width   meaning
====================== ===== ======= =========================================================
``clk``                in    1       ungated clock; the slice's root clock gate is inside it
``clk_en``             in    1       root clock gate enable, from a top flop
``rst_n``              in    1       slice reset, from the top's reset pipeline
``test_mode``          in    1       scan test
``scan_en``            in    1       scan shift
``scan_in``            in    18      slice scan chain inputs
``scan_out``           out   18      slice scan chain outputs
``busy``               out   1       the slice holds work or owes a transfer
``snoop_valid``        in    1       a snoop for this slice
``snoop_opcode``       in    3       as ``h2d_req_opcode``
``snoop_addr``         in    43      line address bits 45 to 3
``snoop_uqid``         in    12
``snoop_credit``       out   1       one snoop place freed
``go_valid``           in    1       a GO for this slice
``go_kind``            in    2       0 GO, 1 GO_WritePull, 2 GO_WritePull_Drop
``go_cached``          in    1       GO's state was S, E or M
``go_entry``           in    5
``go_uqid``            in    12
``req_valid``          in    1       an allocation or completion for this slice
``req_complete``       in    1
``req_entry``          in    5
``req_cqid``           in    12
``req_addr``           in    43      line address bits 45 to 3
``req_opcode``         in    5
``req_tag``            in    24
``req_slot``           in    5
``wb_valid``           in    1       a write-back beat for this slice
``wb_slot``            in    5
``wb_chunk``           in    1
``wb_data``            in    256
``wb_credit``          out   1       one write buffer place freed
``rsp_valid``          out   1       a response
``rsp_opcode``         out   5
``rsp_uqid``           out   12
``rsp_credit``         in    1       the top freed a place of this slice's response queue
``data_request``       out   1       one more line is ready to send
``data_grant``         in    1       send the next line
``data_valid``         out   1       a beat, two cycles after ``data_grant``
``data_chunk``         out   1
``data_bogus``         out   1
``data_uqid``          out   12
``data_data``          out   256
``rel_valid``          out   1       a release
``rel_slot``           out   1
``rel_cqid``           out   12      slot releases: ``{7'b0, slot}``, the top adds the slice
``rel_tag``            out   24
``rel_credit``         in    1       the top freed a place of this slice's release queue
``mbist_mode``         in    1
``mbist_addr``         in    6       broadcast word address
``mbist_write``        in    1
``mbist_read``         in    1
``mbist_pattern``      in    1       data background bit, written or expected in every bit
``mbist_clear``        in    1       clears the fail flags at a test's start; a reset
                                     outside ``mbist_mode`` clears them too
``mbist_fail``         out   2       bit 0 the write-back SRAM, bit 1 the request SRAM
``err_go``             out   1       one-cycle error events
``err_cmp``            out   1
``err_alloc``          out   1
``err_wb``             out   1
====================== ===== ======= =========================================================

Credits. The top holds 16 snoop credits and 6 write buffer credits for each slice, and the slice
holds 4 response and 2 release credits, all full at reset. A sender spends one credit a message
and gets it back on the matching ``*_credit`` pulse. The top holds the slice's ``clk_en`` high
while it owes the slice a credit or a grant.

Data. ``data_request`` pulses once for each line whose first SRAM read into the slice's line buffer
has started. The top answers each pulse with one ``data_grant`` pulse, one or more cycles later,
and gives a slice at most one grant every two cycles. The slice samples the grant at edge g in its
input register, holds chunk 0 in its egress register from edge g+1 and chunk 1 from edge g+2,
with ``data_valid`` high for exactly those two cycles. The top's merge takes them without a
handshake, from the slice's egress register straight into its own output stage. The 32-word
request SRAM answers only releases; the 64-word write-back SRAM holds slot s in words 2s and 2s+1.
