Power of the three workloads
============================

Each workload ran as sign-off's power check (``--only power``) on the final layouts: the slice
routed at 12:01 (runs 13:51 to 13:59) and the top routed at 14:07 (runs 14:10 to 14:13), each
over its bench run's measurement window and at the typical corner, with the final bench. ``make check-power`` runs
them and judges the ratios. The slice's figures come from the copy that the slice's configuration
replaces in the top's bench (``g_column[0].g_slice[0]``); the bench spreads lines evenly over the
slices, so they count eight times. Standard-cell power is each level's total less its SRAMs.

========= ============= ========== ============== ============= ============== ============
workload  slice cells   slice      top cells      whole block   share of full  limit
          (each, mW)    SRAMs (mW) (mW)           cells (mW)
========= ============= ========== ============== ============= ============== ============
full      6.573         10.90      18.447         71.03         --             --
quarter   3.154         8.37       8.802          34.03         47.9%          40%
idle      0.062         5.46       5.397          5.89          8.3%           15%
========= ============= ========== ============== ============= ============== ============

Idle passes. The root gates stop every slice, and what is left is the top's own clock tree
(3.69 mW in clock cells) and the one entry of each top queue that takes its input every cycle
(1.62 mW in flops), which that design chose for timing.

Quarter load misses by 7.9 points. By group (mW, standard cells only):

========= ===================== ===================== =====================
level     clock                 sequential            combinational
          full / quarter        full / quarter        full / quarter
========= ===================== ===================== =====================
slice     3.73 / 1.98 (53%)     2.01 / 0.93 (46%)     0.84 / 0.24 (29%)
top       4.52 / 3.92 (87%)     4.57 / 2.38 (52%)     9.36 / 2.50 (27%)
========= ===================== ===================== =====================

The slice's root gate was open in 53.7% of the quarter-load window (the activity of its
``clk_en``), against 100% at full load. Each message to a slice holds its clock for at least four
cycles, and at a quarter of the rate a slice sees a message or sends a response about every
seven cycles by our count of the channels, so the gate seldom closes. Below the gate, the slice's 173 clock buffers feed 1,162
clock gates and draw 3.05 mW at full load, 46% of the slice's cell power, and they run whenever
the root gate is open. The top's own tree never stops. Only the data paths scale with the load.
The plan counted on the fine-grained gates and lower data activity at quarter load, and these
runs show that they do not carry the clock trees.

Not tried here: gating a slice's tree in parts below the root, so that a message wakes only the
part that serves it; fewer and closer fine-grained gates, which shorten the tree; and a shorter
least hold of the root enable, which the plan's reset and busy round trip rule out. Each changes
the plan and needs its review. The miss stays listed in the pending file.
