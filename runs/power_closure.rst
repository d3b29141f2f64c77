Closure after the power change
==============================

The power change (run record "Power of the three workloads") gave both levels new netlists: the
RTL's payload registers load with their valid, the top's gates hold up to 32 flops with a tree
below each, and the slice's chains are stitched again after the tree. Both levels were laid out
again from commit b85b71b (slice-route-7 at 17:36, top-route-10 at 17:38) and timed by sign-off's
whole runs (slice 17:40 to 18:01, top 18:02 to 18:36) and by flat timing (17:42).

Timing
------

=============================== ============ ============ ============ ============
check                           slice before slice after  top before   top after
=============================== ============ ============ ============ ============
setup, every mode at SS (ps)    +55.0        +57.5        +51.0        +30.0
hold, every mode at FF (ps)     +10.6        +5.6         +7.5         +5.6
flat setup / hold (ps)          --           --           +40.3 / +5.1 +31.0 / +6.5
``clk_en`` top side, worst (ps) --           --           195.6        171.2
=============================== ============ ============ ============ ============

Every clock gate's gating check is among sign-off's slack items at SS and FF in every mode, and
all passed. In flat timing every copy's ``clk_en`` gate check had at least +467.2 ps of setup and
+161.5 ps of hold, and the top's side of ``clk_en`` used at most 171.2 of its 250 ps.

Hold lost margin at both levels, in two places:

- In the slice, the worst hold path is now an input, ``wb_data[124]`` into ``in_wb_data[124]``,
  at +5.6 ps. The payload register sits behind a clock gate since it loads with its valid, so its
  clock arrives 15 ps after the registers from which the port budget is measured (0.114 against
  0.099 ns at FF), and the input's minimum delay of zero has that much less room. The repair left
  5.6 ps. Before the change the same flops were clocked straight from a leaf buffer.
- At the top, the worst hold path is a scan link in shift mode,
  ``u_data_merge.u_queue.storage[627]`` to ``storage[897]``, at +5.6 ps. The two flops sit under
  different gates of 32 flops (``clockgate$_143`` and ``clockgate$_152``), whose subtrees arrive
  38 ps apart. This is the case of Design review, R15. The slice's chains were stitched again by
  gate; the top's were not, because its hold buffers grew only from 3,001 to 3,262 with its merged
  gates, and its hold stays positive.

Placed cells
------------

The specification estimates about 197,000 placed cells for the whole block. Counted by
``make cell-classes`` on the final DEFs, against each level's synthesized netlist:

================== ============== ============= ============== =============
class              slice before   slice after   top before     top after
================== ============== ============= ============== =============
synthesized        24,808         25,174        14,250         13,720
clock gates        1,162          1,287         823            193
clock tree         175            146           1,178          429
hold buffers       2,406          1,479         3,001          3,262
port buffers       794            794           1,136          1,140
repair buffers     2,402          2,870         7,864          7,408
placed in all      30,477         30,267        27,067         25,701
================== ============== ============= ============== =============

The top's count holds the eight slice instances. The whole block now has 8 x 30,267 + 25,693 =
267,829 placed cells (270,875 before), 36% over the estimate. The estimate counted synthesized
cells and a share for the tree and repair, and left out the buffers that the port budgets need
for hold at every slice input (794 port and most of the 1,479 hold buffers of each slice) and the
top's repair of its long spine nets (7,408). The merged gates removed 630 gates and 749 tree
buffers at the top; the restitch removed 927 hold buffers in each slice. Nothing was padded and
no function was cut.

What was not done
-----------------

The top's chains keep their stitch by location. Its new gates' scan links are held by hold
buffers, and the worst has 5.6 ps. The slice's hold at its inputs rests on the port budgets'
minimum delay of zero; flat timing, which sees the top's real launch, has +6.5 ps over both
levels.
