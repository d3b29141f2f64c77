Snoop responder power
=====================

At full load about half of the snoop responder's standard-cell power goes into its clock
network, so that is where the design saves power. Each of the eight slices has a root clock gate
that stops the slice's whole tree once the slice has been idle for ``HYSTERESIS`` cycles, and
below it one gate for each register group of up to 32 flops that loads together. The top's tree
runs whenever ``clk`` does, with gates of up to 32 flops below it. The 16 SRAMs, two in each
slice, are selected only on access. The figures here are for the release 2.0 layouts at 1 GHz,
built from the sources in a clean checkout (README, section Release 2.0); the slice's layout is
slice-route-10 and the top's top-route-21, with its hold recovery after routing (runs table).
Release 2.1's figures follow in their own section, at the end of the measured ones.

Workloads
---------

The power targets are set on three workloads (Snoop responder design plan, Power), which the
testbench runs as follows:

============ ================== =====================================================================
workload     bench run          traffic
============ ================== =====================================================================
full load    ``+test=workload`` one snoop per cycle, half of them hitting dirty write-backs, and one
                                write-back beat per cycle. The host answers a DirtyEvict whose line
                                was forwarded with GO_WritePull_Drop.
quarter load ``+test=quarter``  full load's mix at a quarter of its rate, in regular frames of
                                eight cycles: a DirtyEvict and a dirty hit in cycle 0, a miss in
                                cycle 4, and write-back beats in cycles 2 and 6
idle         ``+test=idle``     ``clk`` running and no traffic, after a burst of 300 cycles at full
                                load and 40 quiet cycles
============ ================== =====================================================================

Power is averaged over the bench's measurement window. At full and quarter load the window
opens after 300 and 200 warm-up cycles. The rates below are the snoops accepted and the
write-back beats taken per cycle of the window, in the same simulations that gave the activity.

======== =========== ====== ====== ================
workload window (ns) cycles snoops write-back beats
======== =========== ====== ====== ================
full     315 to 2715 2400   100%   100%
quarter  215 to 2615 2400   25%    25%
idle     568 to 2068 1500   0%     0%
======== =========== ====== ====== ================

Every register is at its reset value, since the specification asks that the power targets hold
there (Snoop responder interface, Clock gating of slices). ``CTRL`` is therefore ``0x100``, with
``GATE_EN`` at 1 and ``HYSTERESIS`` at 0.

How the figures were made
-------------------------

Each figure is sign-off's power check on one level's final layout at the typical corner (TT),
with the parasitics extracted from that layout. The activity comes from a zero-delay simulation
of the layout's netlist in the top's bench, so glitch power is left out. ``make check-power``
runs the check six times, once for each level and workload.

The slice's run follows the copy ``g_column[0].g_slice[0]`` in the top's bench. The bench
spreads lines evenly over the slices, so we count that copy eight times. In the top's run the
slices are macros whose views carry no power, so the top's figures are its own cells alone.

Standard-cell power is split into three groups:

====== ====================================================================
group  cells
====== ====================================================================
clock  the root gates, the clock buffers and the fine-grained clock gates
flops  every flop
logic  every other cell, hold and port buffers included
====== ====================================================================

The tables of figures are written by ``scripts/power_report.py`` from the reports of these runs,
the unit split of ``make power-groups`` and the whole sign-off runs. The script stops without
output when a report is missing or cannot be read.

Standard cells
--------------

Power in mW, with release 1.2.1's figures for comparison:

======== =========== ====== ===== ===== ====== ==============
workload level       clock  flops logic total  release 1.2.1
======== =========== ====== ===== ===== ====== ==============
full     slice, each 2.176  0.951 0.729 3.855  5.489
         top, own    2.320  3.558 8.282 14.159 15.456
         whole block 19.73  11.16 14.11 45.00  59.37
quarter  slice, each 0.851  0.305 0.230 1.386  2.028
         top, own    1.761  1.437 2.374 5.573  5.942
         whole block 8.57   3.87  4.22  16.66  22.17
idle     slice, each 0.012  0.003 0.053 0.068  0.087
         top, own    1.562  0.631 0.092 2.284  2.300
         whole block 1.66   0.65  0.52  2.83   3.00
======== =========== ====== ===== ===== ====== ==============

The clock column is the root and tree, the buffers below the gates and the gates, as the unit
split counts them (``make power-groups``). The slice meets its goal of 4.4 mW with 0.55 mW to
spare, and the top's own cells meet theirs, 14.5 mW, with 0.34 mW to spare.

SRAMs
-----

The SRAMs have Liberty views for the typical corner only, and their power is what those views
state for the accesses of the simulation. The SRAM figures are therefore estimates.

======== ============== ========= ================= ========== ===========
workload SRAMs, a slice SRAMs, x8 sign-off, a slice difference whole block
======== ============== ========= ================= ========== ===========
full     5.666          45.33     10.866            5.200      90.33
quarter  2.386          19.09     7.586             5.200      35.75
idle     0.258          2.06      5.458             5.200      4.89
======== ============== ========= ================= ========== ===========

Figures are in mW. Sign-off's macro figure for the slice is 5.200 mW above the SRAMs' Liberty
power in every workload: the 4.0 and 1.2 mW that the slice's limits give its two SRAMs for IR
(their power at one access per cycle), which does not follow the load. The whole-block column is
the standard cells and the sixteen SRAMs' Liberty estimate.

Reconciliation of sign-off's figure
-----------------------------------

Sign-off's ``power_mw`` of a level is its standard cells plus ``macro_power_mw``, and the goals
of release 2.0 are set on the difference (Design review, R26). ``make power-reconcile`` adds the
figures up from the power table by instance and the limits, and fails when a part is missing or
the sum is off by more than 0.001 mW. At full load, in mW:

=============================== ========= ===================================================
part                            slice     top
=============================== ========= ===================================================
standard cells                  3.855     14.159 (own cells)
SRAMs by Liberty                5.666     --
SRAMs for IR (limits)           5.200     --
slices (each at its own run)    --        117.774 (8 x 14.722)
sign-off's ``power_mw``         14.722    131.933
=============================== ========= ===================================================

So the block's 131.9 mW count each SRAM twice, once by its Liberty power and once by the 5.2 mW a
slice that the IR figures take, and the block's standard cells are 45.00 mW of it.

Against the specification
-------------------------

Standard-cell power at idle and at quarter load is limited to shares of full-load power (Snoop
responder design plan, Power), and the plan aims quarter load at 38% (Design review, R25).

======== =================== ================== ===== ====== ========== ==========
workload standard cells (mW) share of full load limit aim    slice      top
======== =================== ================== ===== ====== ========== ==========
quarter  16.66               37.0%              40%   38%    35.9%      39.4%
idle     2.83                6.3%               15%   --     1.8%       16.1%
======== =================== ================== ===== ====== ========== ==========

Both limits and the aim are met for the block, and ``make check-power`` passes on these six
reports. The top alone stays near 40% at quarter load and above 15% at idle, because its tree
runs at every load; the limits are the block's.

Savings by change
-----------------

Each change touches its own units and classes, so its saving is read from the unit split of
release 1.2.1's and release 2.0's power runs (``make power-groups`` on both). Figures are for
the whole block, in mW, full load and quarter load:

============================================== ========== ========== ===================
change                                         full       quarter    share of the saving
                                                                     at quarter load
============================================== ========== ========== ===================
slice gates of up to 32 flops and per-entry    -12.25     -4.86      39.7%
flag gates (the slices' tree, gates, flops)
slice boundary budget and smaller netlist      -0.81      -0.27      33.7%
(the slices' logic, hold buffers)
segmented beat bus (the top's steering logic)  -1.38      -0.35      25.1%
top gates (credits, MBIST)                     -0.04      -0.11      --
top's other units (queues, merges, ports,      +0.56      +0.23      --
tree), hold buffers and placement
hold recovery after routing (the top's hold    -0.44      -0.15      33.3%
buffers in the data merge, queues and ingress)
block                                          -14.37     -5.51      38.3%
============================================== ========== ========== ===================

The last column is the saving at quarter load as a share of the saving at full load. A change
whose share lies below the block's ratio raises the ratio. The slices' gates save a larger share
than the block's 37.3% and so lower it; the beat bus and the boundary budget save mostly at full
load and raise it, and the top's other units drew more at both loads. The hold recovery takes
out buffers on data paths that switch with the load, a third as much at quarter load as at full.
Together the ratio fell to 37.0%.

Where quarter-load power sits
-----------------------------

At quarter load, as shares of the block's 16.66 mW:

===== ===================== =============== =====
level unit                  mW in the block share
===== ===================== =============== =====
slice write buffer and data 3.17            19.0%
slice snoop queue           2.50            15.0%
slice slice table           2.42            14.5%
slice clock tree, shared    2.03            12.2%
slice other units           0.96            5.7%
slice all                   11.09           66.6%
top   clock tree, shared    1.09            6.5%
top   steering              1.01            6.0%
top   queues                0.99            5.9%
top   ingress               0.75            4.5%
top   ports and slice pins  0.59            3.5%
top   data merge            0.44            2.6%
top   other units           0.71            4.3%
top   all                   5.57            33.5%
===== ===================== =============== =====

Each slice's root gate was open in 39.4% of the window. While it is open the slice's tree runs
down to every gate: the 60 leaf buffers that drive gates draw 0.40 mW a slice at quarter load,
against 0.74 mW in release 1.2.1's 82. The 77 slice flops without a gate below the root draw
0.04 mW. At the top, the shared tree (1.09 mW) and 475 flops without a gate (0.61 mW) run at every
load.

IR drop
-------

Sign-off's IR check gives the static drop on each rail from ideal sources at the level's
full-load power. The slice is fed at the pin shapes of each net on its M6 straps. The top is fed
at its 63 bumps, where each bump's pad meets its net's M9 straps (300 points for VDD and 332 for
VSS on the release 2.0 outline). In the top's run each slice counts with the 14.72 mW of its own
run, so the top's power is that of the whole block, with the SRAMs at sign-off's figure.

===== ========== ====== ====== ========== ============== ==============
level power (mW) VDD    VSS    worst (mV) worst at x1.25 share at x1.25
===== ========== ====== ====== ========== ============== ==============
slice 14.72      0.377% 0.307% 2.64       0.47%          0.75%
top   131.93     0.855% 0.797% 5.99       1.07%          2.25%
sum                                       1.54%          3.00%
===== ========== ====== ====== ========== ============== ==============

Static drop is linear in current, so the column at 1.25 times full-load power is the worst
full-load drop scaled by 1.25, not a run of its own. The shares are the split of the 3% budget
between the levels (Snoop responder design plan, Power grid and IR drop). Both levels stay under
their shares, and their sum at 1.25 times full-load power, 1.54%, bounds the drop from a bump to
a slice's cells. The slice's worst point on both rails is its request SRAM
(``u_release.u_sram.u_ram``). In the top the worst VDD point lies at the slice
``g_column[0].g_slice[0]`` and the worst VSS point at ``g_column[3].g_slice[0]``.

Runs behind the figures
-----------------------

=============================== ====================================================
figures                         run
=============================== ====================================================
power by level, group and SRAM  sign-off's power checks in ``make checks``, 23:37 on 21
                                December to 00:12 on 22 December
power by unit                   ``make power-groups`` at 00:15, on the same reports;
                                release 1.2.1's on its power runs of 21 December
IR drop, slice                  the slice's whole sign-off run, 22:59 to 23:07
IR drop, top                    the top's whole sign-off run, 23:07 to 23:36
=============================== ====================================================

Every run was on the release 2.0 layouts in one build: ``make all`` in a clean checkout of commit
5f985f2 (22:53 to 22:57), then ``make signoff`` there after a pull to commit ee4e557, which only
empties the pending list. The check behind ``make check-power`` passed on the six
reports at 00:12. The hold recovery's saving is read from the unit split of this build against
that of the top's layout before the stage (top-route-20, power runs of 20:33 to 20:51).
Release 2.1
-----------

Release 2.1 adds the slice's fair picks (a flop that owes the SRAM port to a waiting beat and the
places of the round-robin picks, 66 flops a slice) and lays both levels out again, with a setup
swap that moved 33 of the top's cells to SLVT. The same runs as above, on slice-route-11 and
top-route-24 in the clean checkout of commit 89d644b (``make check-power``, 00:50 to 01:22 on 23
December, and the whole sign-off runs):

======== ============ ============ ============ ===================== ==================
workload slice (mW)   top (mW)     block (mW)   share of full load    release 2.0
======== ============ ============ ============ ===================== ==================
full     3.989        14.079       45.991       --                    45.00 mW
quarter  1.438        5.542        17.046       37.1% (limit 40%)     37.0%
idle     0.068        2.253        2.800        6.1% (limit 15%)      6.3%
======== ============ ============ ============ ===================== ==================

The slice's standard cells drew 0.134 mW more at full load than release 2.0's, against its goal
of 4.4 mW, and the top's own cells 0.080 mW less, against 14.5 mW. The slice's share at quarter
load is 36.0% and at idle 1.7%, the top's 39.4% and 16.0%. Sign-off's whole figures are 14.853 mW
for a slice and 132.906 mW for the top with the slices, and the static drop at full load 0.358%
in a slice and 0.870% at the top, fed at the 63 bumps of the new outline.


What was not measured
---------------------

- Glitch power, since the activity comes from zero-delay simulation.
- Power at the slow and fast corners. The SRAMs have no views for them.
- Any ``CTRL`` value other than its reset value. A nonzero ``HYSTERESIS`` keeps slice clocks on
  longer and raises quarter-load power.
- The other seven slices. The measured copy stands in for them.
- Dynamic drop. Idle slices stop their clocks, so the block's current can change by the slices'
  share within a few cycles when traffic starts or stops, and that step has not been analyzed.
- Drop at 1.25 times full-load power, which is scaled and not run.
