Power by unit and register group
================================

We split the standard-cell power of the six power runs by unit, cell class and register group, to
see what holds quarter-load power at 47.9% of full load. The runs are sign-off's power checks of
13:51 to 13:59 on the slice's layout of commit 04d6cc1 and of 14:10 to 14:13 on the top's layout
of commit a05727f, as in the run record "Power of the three workloads". ``make power-groups``
read each run's table of power by instance, its activity table and its report's totals, and the
connections of the routed database. It ran no simulation and no power analysis of its own. Every
pin had activity, every instance of the layout was in the power table, and the classes add up
exactly to each report's clock, sequential and combinational power. Slice figures are for the
copy ``g_column[0].g_slice[0]`` of the top's bench and count eight times.

How power is split
------------------

A cell's class comes from the clock network. We follow the clock from the ``clk`` port through
buffers and gates to the flops and macros.

=================== ==================================================================================
class               cells
=================== ==================================================================================
root and tree       the slice's root gate and every clock buffer with no fine-grained gate above it
buffers below       clock buffers between a fine-grained gate and its flops
clock gates         the fine-grained gates (at the top, ``u_axi_gate`` is one of them)
flops               every flop
logic               everything else, hold and port buffers included
=================== ==================================================================================

Flops, gates and macros belong to a unit by their instance names, and clock buffers below a gate
go with that gate's flops. A tree buffer belongs to a unit only when everything it clocks belongs
to that unit. Otherwise it counts as the shared tree. Each logic cell goes to the unit of the
flops, gates, macros or output ports that its outputs reach through the fewest logic cells. Where
several units are reached at that depth (798 cells in the slice, 371 at the top), the largest
share decides. Every one of the 21,265 slice and 19,682 top logic cells reached an endpoint, so
nothing is unattributed.

A register group is the set of flops behind one fine-grained gate, named after the registers
they hold. A gate whose flops hold several registers is named after the largest, with a count of
the others. The tables merge groups that differ only in their indices, such as the 224 gates of
``u_table.entry_addr``. The group columns are as follows:

=============== ==================================================================================
column          meaning
=============== ==================================================================================
mW              the gates, the buffers below them and their flops
open            toggles of the gates' output clock over toggles of their input clock. In the slice
                the input runs only while the root gate is open.
loads           output toggles of the flops per flop and clock cycle. A load of an unchanged
                value counts as nothing.
changes         output toggles per cycle in which the flop was clocked. The rest of its clocked
                cycles load nothing.
clocked         cycles in which the flop's clock runs, over all cycles
=============== ==================================================================================

Whole block
-----------

Quarter load is 34.03 mW, and 40% of full load would be 28.41 mW, so 5.62 mW has to go.

============== ================ ================ ================ ============
class          slices x8        top              block            block
               full / quarter   full / quarter   quarter          idle
============== ================ ================ ================ ============
root and tree  24.79 / 13.34    2.88 / 2.88      16.22            2.91
buffers below  0 / 0            0.98 / 0.55      0.55             0.41
clock gates    5.03 / 2.49      0.65 / 0.50      2.99             0.45
flops          16.08 / 7.45     4.57 / 2.38      9.83             1.66
logic          6.69 / 1.95      9.36 / 2.50      4.45             0.46
total          52.58 / 25.23    18.45 / 8.80     34.03            5.89
============== ================ ================ ================ ============

Clock cells and flops hold 87% of quarter-load power. Logic drops to 28% of its full-load power,
so the data paths scale with the load as the plan expected, and the clock side does not.

The slice
---------

Every one of the slice's 175 clock buffers sits above the fine-grained gates, and no buffer sits
below one. Synthesis put at most six flops behind each gate (5.7 on average, 6,621 flops behind
1,161 gates), so the tree has to reach 1,161 gate pins and 1,252 ungated flops. All of it runs
whenever the root gate is open, which was 53.8% of the quarter-load window, and its power at
quarter load is exactly that share of full load (1.668 of 3.098 mW).

The tree's leaves split cleanly by what they clock (the ``leaf buffers`` lines of the output).

=========================== ======== ============== ==============
buffers                     count    full (mW)      quarter (mW)
=========================== ======== ============== ==============
upper tree                  39       0.809          0.435
leaves to gates only        75       1.503          0.808
leaves to ungated flops     59       0.734          0.395
leaves to the SRAMs         2        0.037          0.020
=========================== ======== ============== ==============

The fine-grained gates work. None is open in more than 5.7% of the root-open cycles at quarter
load, and the 6,621 flops behind them draw only 0.10 mW a slice. Keeping the gates clocked costs
far more: their leaf buffers and the gates themselves draw 1.12 mW a slice, 8.95 mW over the
block. The largest group, ``u_data.buffer_data``, has 252 gates for 1,506 flops, and
``u_table.entry_addr`` 224 gates for 1,280 flops.

The 1,252 ungated flops (453 in the ingress registers, 448 in the snoop queue, 309 in the slice
table) are clocked whenever the root is open. With their leaf buffers they draw 1.22 mW a slice
at quarter load, 9.8 mW over the block. Of these, 786 flops change in under 1% of their clocked
cycles (0.521 mW a slice). These flops are clocked but load nothing:

- ``u_queue.queue_ahead``, 256 flops and 0.170 mW, never changed in the full-load or the
  quarter-load window. Its enable (a load, or any entry leaving) got no gate.
- The slice table's entry flags (``entry_live``, ``entry_go``, ``entry_done``, ``entry_cached``,
  ``entry_rel``, 32 flops each, 0.105 mW together) change in 0.2% of their clocked cycles or
  fewer, and its 16-bit slot flags in 0.33% or fewer. The snoop queue's entry flags
  (``queue_valid``, ``queue_read``, ``queue_rsp`` and four more, 16 flops each) never changed.
- ``in_wb_data`` (256 flops, 0.167 mW) takes the write data every clocked cycle and changes in
  5.4% of them. ``in_req_addr`` and ``in_snoop_addr`` change in 0.7% and 2.2%.

By unit at quarter load, over the block, the slice table holds 6.47 mW, the snoop queue 4.78,
the write buffer and data path 4.47 and the ingress registers 3.26, each with its own part of
the tree. The shared tree above them holds 5.82 mW.

Quarter load:

===================== ============= ============= =========== ===== ===== =====
unit                  root and tree buffers below clock gates flops logic total
===================== ============= ============= =========== ===== ===== =====
slice table           0.403         0.000         0.125       0.217 0.065 0.809
snoop queue           0.203         0.000         0.048       0.307 0.040 0.598
write buffer and data 0.248         0.000         0.135       0.093 0.084 0.559
release               0.010         0.000         0.003       0.015 0.007 0.034
ingress registers     0.076         0.000         0.000       0.298 0.034 0.408
control and egress    0.000         0.000         0.000       0.001 0.015 0.016
clock tree, shared    0.728         0.000         0.000       0.000 0.000 0.728
standard cells        1.668         0.000         0.311       0.931 0.243 3.154
macros                                                                    3.165
===================== ============= ============= =========== ===== ===== =====

Full load:

===================== ============= ============= =========== ===== ===== =====
unit                  root and tree buffers below clock gates flops logic total
===================== ============= ============= =========== ===== ===== =====
slice table           0.750         0.000         0.238       0.426 0.209 1.623
snoop queue           0.377         0.000         0.093       0.590 0.111 1.171
write buffer and data 0.460         0.000         0.290       0.360 0.292 1.402
release               0.018         0.000         0.007       0.035 0.028 0.088
ingress registers     0.142         0.000         0.000       0.597 0.137 0.877
control and egress    0.000         0.000         0.000       0.002 0.058 0.061
clock tree, shared    1.351         0.000         0.000       0.000 0.000 1.351
standard cells        3.098         0.000         0.629       2.010 0.836 6.573
macros                                                                    5.697
===================== ============= ============= =========== ===== ===== =====

Idle:

===================== ============= ============= =========== ===== ===== =====
unit                  root and tree buffers below clock gates flops logic total
===================== ============= ============= =========== ===== ===== =====
slice table           0.000         0.000         0.003       0.001 0.015 0.020
snoop queue           0.000         0.000         0.001       0.002 0.017 0.020
write buffer and data 0.000         0.000         0.002       0.002 0.011 0.014
release               0.000         0.000         0.000       0.000 0.001 0.001
ingress registers     0.000         0.000         0.000       0.001 0.001 0.002
control and egress    0.000         0.000         0.000       0.000 0.002 0.002
clock tree, shared    0.002         0.000         0.000       0.000 0.000 0.002
standard cells        0.003         0.000         0.006       0.006 0.047 0.062
macros                                                                    0.258
===================== ============= ============= =========== ===== ===== =====

The 15 largest register groups at quarter load:

================================== ===================== ===== ===== ======= ========== ========= ============ ========== ============= ===============
register group                     unit                  gates flops full mW quarter mW open full open quarter loads full loads quarter changes quarter
================================== ===================== ===== ===== ======= ========== ========= ============ ========== ============= ===============
u_data.buffer_data[*][*]           write buffer and data 252   1506  0.288   0.103      2.1%      0.9%         1.0%       0.2%          50.0%
u_table.entry_addr[*][*]           slice table           224   1280  0.122   0.064      0.2%      0.1%         0.0%       0.0%          15.3%
u_data.line_second[*][*]           write buffer and data 86    512   0.097   0.034      3.1%      1.3%         1.5%       0.4%          50.0%
u_data.line_first[*][*]            write buffer and data 86    512   0.097   0.034      3.1%      1.3%         1.6%       0.4%          49.8%
u_table.slot_addr[*][*]            slice table           128   688   0.065   0.033      0.4%      0.2%         0.0%       0.0%          19.1%
u_data.data_data[*]                write buffer and data 42    252   0.112   0.032      12.5%     5.3%         6.2%       1.4%          49.7%
u_queue.queue_addr[*][*]           snoop queue           112   624   0.069   0.031      0.8%      0.4%         0.2%       0.0%          16.7%
u_table.entry_slot[*][*] (+1 more) slice table           32    192   0.023   0.011      0.2%      0.1%         0.1%       0.0%          41.7%
u_table.slot_pull_uqid[*][*]       slice table           32    192   0.022   0.009      0.4%      0.2%         0.2%       0.0%          50.7%
u_queue.queue_uqid[*][*]           snoop queue           32    192   0.022   0.009      0.8%      0.4%         0.3%       0.0%          22.2%
u_table.entry_addr[*][*] (+3 more) slice table           32    160   0.017   0.009      0.2%      0.1%         0.0%       0.0%          27.1%
u_queue.queue_slot[*][*]           snoop queue           16    64    0.010   0.005      0.8%      0.4%         0.4%       0.1%          45.6%
u_queue.queue_addr[*][*] (+1 more) snoop queue           16    80    0.012   0.005      0.8%      0.4%         0.5%       0.1%          54.1%
u_table.match_addr[*]              slice table           7     38    0.015   0.005      12.5%     5.7%         2.2%       0.5%          14.6%
u_queue.queue_entry[*][*]          snoop queue           16    80    0.007   0.004      0.0%      0.0%         0.0%       0.0%          --
================================== ===================== ===== ===== ======= ========== ========= ============ ========== ============= ===============

The 10 largest ungated registers at quarter load:

========================== ================= ===== ======= ========== =============== ============ ===============
register                   unit              flops full mW quarter mW clocked quarter changes full changes quarter
========================== ================= ===== ======= ========== =============== ============ ===============
u_queue.queue_ahead[*][*]  snoop queue       256   0.316   0.170      53.8%           0.0%         0.0%
in_wb_data[*]              ingress registers 256   0.343   0.167      53.8%           12.5%        5.4%
in_req_addr[*]             ingress registers 43    0.055   0.029      53.8%           1.1%         0.7%
in_snoop_addr[*]           ingress registers 43    0.056   0.029      53.8%           4.4%         2.2%
u_table.entry_rel[*]       slice table       32    0.040   0.021      53.8%           0.4%         0.2%
u_table.entry_done[*]      slice table       32    0.039   0.021      53.8%           0.0%         0.0%
u_table.entry_go[*]        slice table       32    0.039   0.021      53.8%           0.0%         0.0%
u_table.entry_cached[*]    slice table       32    0.039   0.021      53.8%           0.0%         0.0%
u_queue.queue_answer[*][*] snoop queue       32    0.039   0.021      53.8%           0.4%         0.2%
u_table.entry_live[*]      slice table       32    0.038   0.021      53.8%           0.4%         0.2%
========================== ================= ===== ======= ========== =============== ============ ===============

The top
-------

The top's tree never stops and draws 2.88 mW at every load: 162 upper buffers (1.226 mW), 79
leaves to gates (1.178), 79 leaves to ungated flops (0.376) and 8 leaves to the slices' clock
pins (0.102). Below its 823 gates, 850 buffers draw 0.98 mW at full load and 0.41 mW at idle.

The queues are the largest unit at quarter load (2.59 mW). Each queue's free entry at the write
pointer takes its input every cycle, so exactly one entry of each queue is always open. The
gates of ``u_data_merge.u_queue`` and the response merge's queues are open in 25% of cycles, and
those of the release merge's two-entry queues in 50%, at every load. At quarter load the
response and release queues' flops change in only 1.0% and 1.4% of their clocked cycles, and the
data merge queue's in 16.4%. The three queue storages draw 1.60 mW at quarter load and 1.46 mW
at idle. The design has no register named as a skid buffer, and these queue entries are its
nearest equivalent.

The top's 566 ungated flops draw 0.72 mW at quarter load and 0.69 mW at idle. Of these, 245
change in under 1% of their clocked cycles (0.298 mW). They are the queues' counts and pointers,
the data merge's ``pending_count``, the error counters (80 flops, 0.095 mW) and the MBIST
results. The clock enables' ``remaining`` counters (64 flops, 0.083 mW) change in 5.4%. The 48
register flops behind ``u_axi_gate`` are clocked in half of all cycles and never changed.

Quarter load:

==================== ============= ============= =========== ===== ===== =====
unit                 root and tree buffers below clock gates flops logic total
==================== ============= ============= =========== ===== ===== =====
queues               0.253         0.360         0.249       1.112 0.620 2.593
ingress              0.081         0.054         0.059       0.356 0.307 0.857
steering             0.126         0.043         0.137       0.287 0.825 1.419
response merge       0.000         0.009         0.004       0.050 0.033 0.096
data merge           0.004         0.030         0.035       0.200 0.140 0.408
release merge        0.000         0.007         0.006       0.042 0.078 0.132
registers            0.000         0.037         0.003       0.029 0.024 0.094
error counters       0.029         0.000         0.000       0.119 0.003 0.151
MBIST                0.002         0.005         0.004       0.074 0.002 0.087
clock enables        0.012         0.000         0.000       0.099 0.035 0.145
reset                0.000         0.000         0.000       0.009 0.000 0.009
ports and slice pins 0.102         0.000         0.000       0.000 0.437 0.538
clock tree, shared   2.274         0.000         0.000       0.000 0.000 2.274
standard cells       2.881         0.545         0.496       2.376 2.503 8.802
==================== ============= ============= =========== ===== ===== =====

Full load:

==================== ============= ============= =========== ===== ===== ======
unit                 root and tree buffers below clock gates flops logic total
==================== ============= ============= =========== ===== ===== ======
queues               0.253         0.360         0.257       1.434 2.255 4.559
ingress              0.081         0.225         0.096       0.956 1.113 2.472
steering             0.126         0.182         0.224       1.057 3.493 5.082
response merge       0.000         0.009         0.004       0.062 0.101 0.176
data merge           0.004         0.130         0.056       0.628 0.401 1.219
release merge        0.000         0.031         0.010       0.107 0.279 0.427
registers            0.000         0.037         0.003       0.029 0.024 0.093
error counters       0.029         0.000         0.000       0.119 0.003 0.151
MBIST                0.002         0.005         0.004       0.074 0.005 0.091
clock enables        0.012         0.000         0.000       0.092 0.013 0.116
reset                0.000         0.000         0.000       0.009 0.000 0.009
ports and slice pins 0.102         0.000         0.000       0.000 1.676 1.778
clock tree, shared   2.274         0.000         0.000       0.000 0.000 2.274
standard cells       2.881         0.981         0.654       4.568 9.363 18.447
==================== ============= ============= =========== ===== ===== ======

Idle:

==================== ============= ============= =========== ===== ===== =====
unit                 root and tree buffers below clock gates flops logic total
==================== ============= ============= =========== ===== ===== =====
queues               0.253         0.360         0.246       0.971 0.024 1.854
ingress              0.081         0.000         0.025       0.162 0.005 0.274
steering             0.126         0.000         0.100       0.039 0.006 0.271
response merge       0.000         0.009         0.004       0.041 0.004 0.058
data merge           0.004         0.000         0.015       0.057 0.007 0.084
release merge        0.000         0.000         0.002       0.021 0.005 0.028
registers            0.000         0.037         0.003       0.029 0.019 0.089
error counters       0.029         0.000         0.000       0.119 0.003 0.151
MBIST                0.002         0.005         0.004       0.074 0.001 0.086
clock enables        0.012         0.000         0.000       0.092 0.002 0.105
reset                0.000         0.000         0.000       0.009 0.000 0.009
ports and slice pins 0.102         0.000         0.000       0.000 0.013 0.114
clock tree, shared   2.274         0.000         0.000       0.000 0.000 2.274
standard cells       2.881         0.412         0.400       1.615 0.089 5.397
==================== ============= ============= =========== ===== ===== =====

The 15 largest register groups at quarter load:

============================================== ============== ===== ===== ======= ========== ========= ============ ========== ============= ===============
register group                                 unit           gates flops full mW quarter mW open full open quarter loads full loads quarter changes quarter
============================================== ============== ===== ===== ======= ========== ========= ============ ========== ============= ===============
u_data_merge.u_queue.storage[*]                queues         180   1080  0.979   0.709      25.0%     25.0%        12.0%      4.1%          16.4%
u_release_merge.g_queue[*].u_queue.storage[*]  queues         112   592   0.651   0.610      50.0%     50.0%        3.1%       0.7%          1.4%
g_column[*].u_steering.wb_data[*]              steering       168   1004  0.985   0.289      25.0%     5.9%         12.5%      3.0%          50.1%
u_response_merge.g_queue[*].u_queue.storage[*] queues         96    544   0.301   0.284      25.0%     25.0%        1.2%       0.2%          1.0%
u_ingress.wb_data[*]                           ingress        42    251   0.703   0.195      100.0%    23.6%        50.0%      11.8%         50.0%
u_data_merge.d2h_data_data[*]                  data merge     42    252   0.700   0.192      100.0%    22.8%        50.0%      11.4%         50.0%
u_registers.write_data[*] (+16 more)           registers      1     48    0.068   0.068      50.0%     50.0%        0.0%       0.0%          0.0%
g_column[*].u_steering.snoop_addr[*]           steering       28    160   0.119   0.037      25.0%     6.2%         3.3%       1.0%          15.9%
u_ingress.snoop_addr[*]                        ingress        7     40    0.134   0.036      100.0%    24.6%        20.9%      4.3%          17.6%
u_response_merge.d2h_rsp_uqid[*]               response merge 2     11    0.023   0.025      100.0%    100.0%       9.1%       14.2%         14.2%
g_column[*].u_steering.req_addr[*]             steering       24    144   0.050   0.018      12.5%     2.9%         0.7%       0.2%          8.6%
u_release_merge.cc_rel_tag[*]                  release merge  4     20    0.067   0.018      100.0%    22.9%        50.1%      11.5%         50.2%
g_column[*].u_steering.req_tag[*]              steering       16    96    0.051   0.016      12.5%     2.9%         6.3%       1.4%          49.3%
u_response_merge.d2h_rsp_opcode[*] (+1 more)   response merge 1     6     0.019   0.014      100.0%    100.0%       66.7%      21.6%         21.6%
u_mbist.address[*]                             MBIST          1     6     0.012   0.012      100.0%    100.0%       0.0%       0.0%          0.0%
============================================== ============== ===== ===== ======= ========== ========= ============ ========== ============= ===============

The 10 largest ungated registers at quarter load:

============================================ ============== ===== ======= ========== =============== ============ ===============
register                                     unit           flops full mW quarter mW clocked quarter changes full changes quarter
============================================ ============== ===== ======= ========== =============== ============ ===============
u_clock_enable.g_slice[*].remaining[*]       clock enables  64    0.078   0.083      100.0%          0.0%         5.4%
u_ingress.snoop_credits[*]                   ingress        40    0.060   0.051      100.0%          15.0%        5.0%
u_ingress.wb_credits[*]                      ingress        24    0.034   0.030      100.0%          12.5%        3.1%
u_data_merge.pending_count[*]                data merge     24    0.029   0.029      100.0%          0.0%         0.0%
u_response_merge.g_queue[*].u_queue.count[*] queues         24    0.029   0.029      100.0%          0.0%         0.0%
u_release_merge.g_queue[*].u_queue.count[*]  queues         16    0.021   0.020      100.0%          6.2%         1.4%
u_error_counters.count_alloc[*]              error counters 16    0.019   0.019      100.0%          0.0%         0.0%
u_error_counters.count_cmp[*]                error counters 16    0.019   0.019      100.0%          0.0%         0.0%
u_error_counters.count_go[*]                 error counters 16    0.019   0.019      100.0%          0.0%         0.0%
u_error_counters.count_cqid[*]               error counters 16    0.019   0.019      100.0%          0.0%         0.0%
============================================ ============== ===== ======= ========== =============== ============ ===============

What the figures point at
-------------------------

None of these changes was tried here, and the savings are upper bounds taken from the tables.

- In the slice, wider gates would cut the 1.12 mW a slice that keeps 1,161 six-flop gates
  clocked, because fewer gates need fewer leaf buffers above them. The buffers that a wide gate
  needs below it stop with the gate.
- Gating the slice's ungated registers, most of which seldom change (``queue_ahead``, the entry
  and slot flags, and ``in_wb_data`` behind its valid), would save at most their 1.22 mW a slice
  (9.8 mW over the block), less the gates and buffers that they add.
- At the top, opening the entry at the write pointer only for a push would save at most the
  queue storages' 1.60 mW at quarter load. The entry takes its input every cycle because push
  arrives late from the slices, so the gate's enable would have to meet that path.

The first two bounds (8.95 and 9.8 mW over the block) each exceed the 5.62 mW that has to go.

What was not checked
--------------------

The activity comes from runs without cell delays, so glitch power is left out, and the SRAMs'
power is only what their Liberty states, as the run reports note. The top's table holds none of
the slices' power, because they are blocks there. The attribution of logic by nearest endpoint
is a convention and not a measurement. Logic that feeds several units, such as scan enable
buffers, is counted whole in one of them. The connections come from the full-load run's
database, and the instance lists of all three runs of each level matched it. Nothing failed,
and the script's bad case (``make power-groups-bad``) fails on a pin without activity and on
totals 5% off the report.
