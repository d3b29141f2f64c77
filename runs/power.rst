Power of the three workloads
============================

Each workload runs as sign-off's power check (``--only power``) on the final layouts, over its
bench run's measurement window and at the typical corner. ``make check-power`` runs the six
(three workloads at each level) and judges the ratios. The slice's figures come from the copy
that the slice's configuration replaces in the top's bench (``g_column[0].g_slice[0]``). The
bench spreads lines evenly over the slices, so they count eight times. Standard-cell power is
each level's total less its SRAMs, and every register runs at its reset value.

The first routed layouts missed the quarter-load limit. The change below, the first attempt on
it, meets it.

========================== ======== ========= ========= ======= ======= ==========
layouts                    workload slice     top       whole   share   limit
                                    (each)    (own)     block   of full
========================== ======== ========= ========= ======= ======= ==========
first (04d6cc1, a05727f)   full     6.573     18.447    71.03   --      --
                           quarter  3.154     8.802     34.03   47.9%   40%
                           idle     0.062     5.397     5.89    8.3%    15%
after the change (b85b71b) full     5.370     16.020    58.98   --      --
                           quarter  2.092     5.882     22.62   38.3%   40%
                           idle     0.080     2.370     3.01    5.1%    15%
========================== ======== ========= ========= ======= ======= ==========

Figures are standard-cell mW. The first layouts' runs were 13:51 to 14:13; the runs after the
change were 17:40 to 17:59 on the layouts built at 17:33 from commit b85b71b (slice and top), and
``make signoff`` in a clean checkout of commit effe842 gave the same figures at 19:32 to 19:52. The
quarter-load figure meets the limit of 40% and misses the aim of 37% by 1.3 points.

Diagnosis
---------

The record "Power by unit and register group" splits the first layouts' power by unit, clock
class and register group. Its findings, which each change below cites:

- Each slice's root gate was open in 53.8% of quarter-load cycles, and everything clocked by the
  root followed it: the whole tree (3.10 mW of the slice's 6.57 at full load), the 1,161 gates'
  own clock pins, and 1,252 ungated flops.
- Of the ungated slice flops, ``u_queue.queue_ahead`` (256 flops, 0.32 mW at full load) never
  changed, and the ingress payloads (453 flops, 0.60 mW) took their inputs every clocked cycle.
- The top's tree never stopped (2.88 mW at every load), and one entry of each top queue loaded
  every cycle, so the queue storages drew 1.46 mW at idle.

The change
----------

In the order of the plan's section on clock gating below the root:

1. ``HYSTERESIS`` resets to 0 (commit 3149c7c). A message still holds the slice's enable for
   the round trip of its ``busy``, but ``busy`` itself no longer reloads that least hold of four
   cycles. After the slice's own activity the enable stays on for ``HYSTERESIS`` cycles only. In
   the quarter-load bench run the root gate's open share fell from 53.7% to 42.5%.
2. Payloads load only with their valid: the top's queue entries (only on a push), the slice's
   ingress payloads, the queue's order matrix (only on a load or when an entry leaves) and the
   slice's response fields (same commit).
3. The top's pushes come from the slices' outputs, which synthesis saw untimed, so 1,163 queue
   bits got no gate and their flops clocked every cycle (a trial at 16:55 drew 5.69 mW at idle in
   the top, more than before). Synthesis of the top now reads the slice's slow timing view, and
   those enables are timed and gated (commit 9e8deba).
4. At the top, up to 32 flops share a gate (ICGx4), with the tree built below it: 193 gates in
   place of 823, and the always-on tree fell from 2.88 to 1.38 mW (commit b85b71b).
5. In the slice the scan chains are stitched again after the tree, by gate first (commit
   efad536), which took its hold buffers from 2,406 to 1,479 (Design review, R15).

The slice keeps a gate of a few flops for each enable. The trial with merged gates in the slice
is described below.

By level and class
------------------

Slice, each copy (mW):

=============== ======================== ========================
class           first: full / qu. / idle after: full / qu. / idle
=============== ======================== ========================
root and tree   3.098 / 1.668 / 0.003    2.804 / 1.198 / 0.003
clock gates     0.629 / 0.311 / 0.006    0.667 / 0.263 / 0.005
flops           2.010 / 0.931 / 0.006    1.179 / 0.417 / 0.015
logic           0.836 / 0.243 / 0.047    0.718 / 0.214 / 0.057
total           6.573 / 3.154 / 0.062    5.370 / 2.092 / 0.080
=============== ======================== ========================

Top, its own cells (mW):

=============== ======================== ========================
class           first: full / qu. / idle after: full / qu. / idle
=============== ======================== ========================
root and tree   2.881 / 2.881 / 2.881    1.384 / 1.384 / 1.384
buffers below   0.981 / 0.545 / 0.412    0.695 / 0.187 / 0.032
clock gates     0.654 / 0.496 / 0.400    0.174 / 0.107 / 0.076
flops           4.568 / 2.376 / 1.615    3.640 / 1.498 / 0.759
logic           9.363 / 2.503 / 0.089    10.126 / 2.706 / 0.119
total           18.447 / 8.802 / 5.397   16.020 / 5.882 / 2.370
=============== ======================== ========================

By unit, quarter load (mW, full load in parentheses):

====================== ================= =================
unit                   first             after
====================== ================= =================
slice table            0.809 (1.623)     0.653 (1.589)
snoop queue            0.598 (1.171)     0.247 (0.611)
write buffer and data  0.559 (1.402)     0.422 (1.217)
release                0.034 (0.088)     0.028 (0.083)
ingress registers      0.408 (0.877)     0.095 (0.337)
slice tree, shared     0.728 (1.351)     0.631 (1.476)
top queues             2.593 (4.559)     0.832 (2.552)
top ingress            0.857 (2.472)     0.837 (2.525)
top steering           1.419 (5.082)     1.316 (5.231)
top tree, shared       2.274 (2.274)     1.139 (1.139)
====================== ================= =================

The slice's root gate was open in 42.6% of quarter-load cycles. The gates below it open in at most
7.2% of the root's cycles, so what still follows the root is the tree that reaches the gates:
0.80 mW a slice at quarter load in the 82 leaf buffers that drive gates, 0.26 mW in the upper
tree and 0.26 mW in the gates' own clock pins. The 544 flops still without a gate (the table's
entry flags and the queue's entry flags, each bit with an enable of its own) draw 0.29 mW. At the
top, the tree (1.38 mW) and 566 ungated flops (0.72 mW, among them the error counters, credits
and the clock enables' counters) run at every load.

Trial not kept: merged gates in the slice
-----------------------------------------

A trial layout at 17:00, with the RTL change but ICGx4 gates of up to 32 flops in the slice too,
gave 317 slice gates and a slice of 4.246 mW at full load, 1.597 at quarter load and 0.054 at
idle. With the top as above, the whole block came to about 37.5% at quarter load. Merged gates
took the slice's synthesized cell area from 4,341 to 4,086 um2, however, and at the frozen outline
the starting utilization would fall to 52.3%, out of the floorplan check's 54 +- 1%. The outline
is the specification's die-area goal, and a smaller one needs the plan's review first, so the
slice keeps its small gates. The same trial needed the scan restitch: with the chains stitched
by location, separate subtrees took the slice's hold buffers from 2,406 to 3,380, 2,228 of them
on scan inputs, and after the restitch 1,234.

What was not checked
--------------------

The activity comes from runs without cell delays, so glitch power is left out. The SRAMs' power
is only what their Liberty states, so the macro columns are estimates. The trial figures come
from layouts built in scratch copies of the repository at 16:53 to 17:31, not from a committed
state, and are given only to show why the slice's gates stayed as they are.
