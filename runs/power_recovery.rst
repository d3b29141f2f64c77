Power recovery for release 2.0
==============================

Release 2.0 merges the slice's clock gates into one gate per register group of up to 32 flops,
gates the slice's entry flags per entry, gates the top's credit counters and MBIST registers, cuts
the write-back beat bus at the columns, gives the slice's launched inputs a minimum input delay of
30 ps, and lays both levels out again on the outlines that the smaller netlist gives (Snoop
responder design plan, section Power recovery for release 2.0). These are the layout runs that
set the flow's settings, all on 21 December in ``build/`` of the main checkout unless noted, and
the clean rebuild that was signed off.

Slice
-----

The first slice with merged gates (17:29) came out at 97.848 x 124.740 um and 54.00% starting
utilization, with 29,956 cells, but with 1,687 hold buffers against release 1.2.1's 1,479. Counted
by launching and capturing group (``make hold-groups``), 1,118 sat at the inputs and 544 between
the write buffer's registers and the write-back SRAM, on 262 of its write-data pins::

  flop to fakeram7_64x256               544        262         0         544          0            0

The SRAM's clock pin hangs on the register tree through a buffer of its own, and that buffer had
been the same small cell as the nearest leaf. The write data's registers are now clocked straight
by a gate below a leaf, 110 ps after the pin at FF, and the SRAM came 33 ps later at 143 ps, which
with its 50 ps hold took two buffers on most bits. A BUFx12f there (17:40) left 208.

The inputs' share fell with the boundary budget (Design review, R22). On the same netlist the
minimum input delay of 30 ps took the hold buffers from 1,601 to 653 (18:08), 433 of them at
inputs, and no functional path between two gate groups needed one::

  input port to flop                    433        340       433         351         71           11
  flop to fakeram7_64x256               194        193         0         194          0            0
  flop to flop, across groups            20         20        20           0         20            0
  flop to flop, same group                5          5         5           0          5            0

The flow's report of hold by input port after the tree and before repair
(``4_cts_tree_boundary_hold.txt``) shows what the budget leaves to repair. Of the 455 inputs that a
top register launches, 79 were below zero at SS, the worst by 5.4 ps (``snoop_opcode[0]``), and
none at FF, where the worst had +2.2 ps. The scan inputs, at a minimum of zero, were down to
-58.9 ps at SS and -37.3 ps at FF::

  port                   slow_ps   fast_ps
  snoop_opcode[0]           -5.4       2.2
  scan_in[4]               -58.9     -37.3
  clk_en                   253.9     139.3

That slice gave SIGNOFF PASS in its whole run (18:13 to 18:28, 28 checks passed): setup +50.4 ps,
hold +13.5 ps, 3.856 mW of standard cells against the goal of 4.4.

Top
---

With the new slice the top's first layout (17:37) missed functional setup by 28.6 ps in the flow's
final report, on the cache controller's allocation payloads: their registers had been placed
272 um from their east ports, with 303 ps of buffers in front of them::

  u_ingress.req_tag[21]$_DFFE_PP_/D  slack -28.6  skew -54.3  launch 550.0  buffer 303.4

They now stand at the east end with their valids (``flow/scripts/top_port_registers.tcl``), since
from there to the farthest column they have a whole cycle, and the layout of 17:47 met setup at
+13.7 ps. With the slice of 18:08 the top's layout (18:12) read -2.6 ps in the flow and +17.9 ps
setup and +13.3 ps hold in sign-off's slack check, but flat timing failed in three modes, at two
test ports::

  func  ss setup  WNS    -4.83 ps    scan_out[67], from a slice's last chain flop
  func  ff hold   WNS    -1.30 ps    scan_in[155] to u_ingress.cc_req_ready$_SDFF_PP0_/SI
  shift ff hold   WNS    -2.37 ps    the same link

Flat timing counts the top's ports from the mean clock arrival over every register of the block,
and on these layouts that mean came 15 ps ahead of the top's own registers at FF (252.3 against
267.1 ps) and 10 ps at SS (390.1 against 400.2 ps); on release 1.2.1's the two were within 1 ps at
FF. Sign-off and the top's repair count from the top's own registers. Four layouts of the top
tried to close the misses, and a sixth the top's power, each from the same slice and netlist:

================================ ============ ============ ========== ========== ===============
top layout                       flow setup   flow hold    hold       flat       top cells, full
                                 (ps)         FF/SS (ps)   buffers    timing     load (mW)
================================ ============ ============ ========== ========== ===============
hold margin 5 ps (18:12, kept)   -2.6         +14.8/+33.9  4,828      3 misses   14.598 (3)
setup margin 10 ps (18:14)       +21.7        +4.8/-1.8    --         not run    not run
hold margin 20 ps (18:40, 18:47) +37.2        +19.9/+35.5  4,981      passes     14.928
budgets of every port tightened  -3.7         +8.8/+16.6   5,874      not run    not run
(19:28, scratch)
test ports' budgets tightened    -18.2 (2)    +7.6/+19.8   5,448      not run    not run
(19:33, scratch)
hold margin 0 ps (21:01,         +19.5        +15.8/+28.1  4,719      not run    14.856
scratch)
================================ ============ ============ ========== ========== ===============

(2) In the flow's tightened view, at the scan outputs of the column 1 slices, whose clock pins
are the earliest (130 ps at FF, against 147 to 156 ps for the others).

(3) Measured on the same layout with one port buffer put back (below). The top's layout of 17:47,
on the slice before its boundary budget, had drawn 13.864 mW.

The 20 ps margin met flat timing (setup +21.6 ps, hold +4.0 ps at FF and +30.9 ps at SS in every
mode), but its layout drew 14.93 mW in the top's cells against the goal of 14.5, with 28,119
cells against the kept layout's 27,553 and 153 more hold buffers. Tightening the flow's port
budgets by the offset left setup misses at the scan outputs of column 1, whose paths need hold
buffers for the shift mode at FF and setup in the functional mode at SS. A hold margin of 0 ps
drew 14.86 mW. The kept layout is the first. It meets every sign-off target but the top's cell
power, which it misses by 0.10 mW, and the two flat misses at test ports stay open, with the
offset as their cause.

Against release 1.2.1 the top's cells draw 0.86 mW less at full load: the beat bus's segments
took 1.38 mW out of the steering logic, but the queues drew 0.33 mW more, the data merge 0.16 mW
and the ports and slice pins 0.11 mW, where most of the top's 4,828 hold buffers sit (2,223 on the
slices' outputs into the top's registers, 1,812 behind its input ports). The top's first layout,
before the slice took its boundary budget, drew 13.86 mW; the split between the two was not
measured by unit.

The first whole run of the top (18:47, on the 20 ps layout) failed ``gatesim``: from random start
state seed 3 the release credit assertion in the slice's RTL fired at 3 ns, before the slice's
first reset, on a credit state that no reset leaves. The assertion now starts at the slice's
first reset, through a flag that only the simulator sees; the netlists are the same.

``make signoff`` in a clean checkout of commit e9d5591 (19:37) rebuilt both layouts byte for byte,
and the slice's whole run gave SIGNOFF PASS. The top's whole run failed sign-off's electrical
check, which the earlier runs had not reached on these layouts::

  fail port_buffers: 1 ports meet logic with no buffer or pad between: h2d_rsp_valid

The repairs' rebuilt logic cones had put the port straight onto an AND2. The top's global route
hook now puts a buffer back in front of any input port that meets a gate, and on this layout only
``h2d_rsp_valid`` took one. In the same build at commit 8ba3914 the top's whole run (20:32 to
21:05) passed every check but the goal on its cell power.

Hold recovery after routing
---------------------------

The kept top's hold buffers were measured again on extracted wires, each corner in a session of
its own with the constraints sourced on the routed layout, as sign-off reads them
(``flow/scripts/top_hold_slack.tcl``, 22:47 on 21 December, on top-route-20's routed database).
Every one of the 4,828 buffers sat on paths with at least 22.8 ps of hold slack at FF and
58.9 ps at SS, and half of them on paths with more than 93.6 ps at FF. By class, from the groups
of ``make hold-groups``:

=============================== ========= ==================== ====================
class                           buffers   median slack through median slack through
                                          them, FF (ps)        them, SS (ps)
=============================== ========= ==================== ====================
slice output to top register    2,223     112.0                275.8
input port to top register      1,812     30.0                 101.9
slice output to output port     394       109.1                256.8
top register to top register    398       82.0                 186.0
=============================== ========= ==================== ====================

The buffers came from the repairs of the tree and global-route stages, which time estimated
wires with both corners in one session. On one slice-to-queue path of that layout
(``g_column[1].g_slice[0].u_slice/data_data[202]`` to ``u_data_merge.u_queue.storage[472]``) the
hold slack at FF read 136.6 ps on extracted wires and 137.9 ps on the placement estimate, but
80.3 ps on the global-route estimate, which put the queue register's clock 108 ps later (397.8
against 290.2 ps) and the slice's clock pin only 48 ps later (169.1 against 120.8 ps). The global
route's hold repair inserted 3,253 buffers on that estimate, after the tree stage's 1,581.
Besides, with both corners loaded the generated ``axi_clk`` took the slow corner's latency at the
fast corner, and paths from ``clk`` registers into the register block read -80.0 ps at FF, where
FF alone gave +14.8 ps for the worst path of the layout.

The top's flow now has a stage after the detailed route (``make top-hold-recovery``). Each
corner's session gives every hold buffer's delay and the worst hold slack through it, and the
worst through it from an input port. ``scripts/hold_recovery.py`` walks each tree of hold buffers
from its root and takes a buffer out where, at both corners, the delay taken out above it plus
its own stays within the slack through it less 15 ps, and within the slack from an input port
less 25 ps, since flat timing reads the ports up to 15 ps earlier than the top does. Input-port
paths under 20 ps at either corner get buffers before their endpoint. The loads of each buffer
taken out go to its input net, the touched nets are routed again with every other wire kept, and
both corners are measured once more and must show no hold miss.

On top-route-20's database the stage took out 3,037 buffers (2,180 of the slice-to-register
class, all 394 of the slice-to-port class, 73 behind input ports), added 5 before the endpoints of
``scan_in[155]`` and four AXI inputs, and routed 1,025 nets again in five passes of the detailed
router, ending with no violation and no antenna (top-route-21). Measured again, the worst hold
slack was +13.6 ps at FF and +32.7 ps at SS, and no input-port path was under 20 ps. The flow's
final report read +22.6 ps of functional setup. With 24,522 cells in place of 27,558 the top's
own cells drew 14.159 mW at full load in a power run (22:49), 0.439 mW less, and flat timing
passed in every mode: setup +35.7 ps at SS, hold +6.2 ps (functional) and +5.3 ps (shift) at FF
and at least +36.3 ps at SS. ``make all`` in a clean checkout of commit 5f985f2 (22:53) built both
levels again with the same DEFs, byte for byte. There, after a pull to commit ee4e557, which
empties the pending list, ``make signoff`` gave SIGNOFF PASS in the whole runs of both levels
(slice 22:59 to 23:07, top 23:07 to 23:36), with the top at +24.9 ps of setup, +11.3 ps of hold and
14.159 mW in its own cells, and every project check passed (to 00:13).

Before and after
----------------

============================================ ===================== ===============================
figure                                       release 1.2.1         release 2.0
============================================ ===================== ===============================
slice cells, synthesized                     25,418                24,534
slice clock gates                            1,287                 350
slice flops behind the root gate alone       544                   77
slice placed cells                           30,833                28,868
slice hold buffers                           1,479                 653
slice die                                    98.874 x 126.360 um   97.848 x 124.740 um
top cells, synthesized                       13,720                14,572
top flops without a fine-grained gate        566                   475
top placed cells                             25,423                24,526
top hold buffers                             2,504                 1,796 (4,828 before recovery)
top die                                      451.44 x 322.38 um    447.984 x 319.950 um
slice setup / hold, sign-off                 +53.8 / +5.0 ps       +50.4 / +13.5 ps
top setup / hold, sign-off                   +35.7 / +12.6 ps      +24.9 / +11.3 ps
flat setup at SS / hold at FF                +29.2 / +13.1 ps      +35.7 / +5.3 ps
slice standard cells, full load              5.489 mW              3.855 mW (goal 4.4)
top standard cells, full load                15.456 mW             14.159 mW (goal 14.5)
============================================ ===================== ===============================

What was not checked
--------------------

The trial with a setup margin was judged at the flow's final report and not signed off. The
hold buffers are counted by name (``hold`` followed by a number), so a hold fix made by resizing
is not in the counts, and neither are the 5 buffers that the hold recovery adds before input-port
endpoints (``hold_port`` followed by a number). The top's clock balance between its own registers
and the slices', which sets the flat offset, was not changed: the top's tree builder balances to
the slices' timing views, and no setting of it was tried. The hold recovery's margins (15 ps, and
25 ps on input-port paths) were set from the flat offset and the 4 to 6 ps by which hold inside a
block reads worse flat; other margins were not tried. Skipping the global route's hold repair,
which made most of the spare buffers, was not tried either.
