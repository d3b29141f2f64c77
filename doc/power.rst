Snoop responder power
=====================

At full load about half of the snoop responder's standard-cell power goes into its clock
network, so that is where the design saves power. Each of the eight slices has a root clock gate that stops the slice's whole tree once
the slice has been idle for ``HYSTERESIS`` cycles, and below it a small fine-grained gate for
each register enable. The top's tree runs whenever ``clk`` does, with gates of up to 32 flops
below it. The 16 SRAMs, two in each slice, are selected only on access. The figures here are for
the release 1.1 layouts at 1 GHz, the slice unchanged from slice-route-7 and the top top-route-12,
both built from commit b4adc1b in a clean checkout.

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

Power in mW:

======== =========== ====== ===== ===== ======
workload level       clock  flops logic total
======== =========== ====== ===== ===== ======
full     slice, each 3.473  1.179 0.718 5.370
         slices, x8  27.785 9.432 5.746 42.963
         top, own    2.234  3.663 9.554 15.450
         whole block 30.02  13.09 15.30 58.41
quarter  slice, each 1.356  0.405 0.227 1.989
         slices, x8  10.851 3.240 1.819 15.910
         top, own    1.676  1.557 2.703 5.937
         whole block 12.53  4.80  4.52  21.85
idle     slice, each 0.008  0.015 0.057 0.080
         slices, x8  0.060  0.119 0.459 0.639
         top, own    1.478  0.760 0.058 2.296
         whole block 1.54   0.88  0.52  2.93
======== =========== ====== ===== ===== ======

At full load the slices' clock networks draw about half of the block's standard-cell power, and
the top's logic draws another sixth, 3.79 mW of it in the steering of write-back data along the
spine. At idle every root gate is closed. What remains is the top's own tree (1.37 mW) and the
top's 566 flops without a fine-grained gate, such as the credit counters and the error
counters (0.69 mW).

SRAMs
-----

The SRAMs have Liberty views for the typical corner only, and their power is what those views
state for the accesses of the simulation. The SRAM figures are therefore estimates.

======== ============== ========= ================= ========== ===========
workload SRAMs, a slice SRAMs, x8 sign-off, a slice difference whole block
======== ============== ========= ================= ========== ===========
full     5.698          45.58     10.898            5.200      104.00
quarter  2.394          19.15     7.594             5.200      41.00
idle     0.258          2.06      5.458             5.200      5.00
======== ============== ========= ================= ========== ===========

Figures are in mW. The SRAM columns are the two SRAM instances of each slice in the run's power
table by instance. At idle they draw only their leakage, 0.129 mW each. Sign-off's macro figure
for the slice is 5.200 mW higher in every workload. That matches the 4.0 and 1.2 mW that the
slice's limits give its two SRAMs for IR (their power at one access per cycle), and it does not
follow the load, so we leave it out. The whole-block column is the standard cells of the whole
block and the sixteen SRAMs' estimate. The IR runs below do include the 5.2 mW, which keeps
their drop on the safe side.

Against the specification
-------------------------

Standard-cell power at idle and at quarter load is limited to shares of full-load power (Snoop
responder design plan, Power).

======== =================== ================== =====
workload standard cells (mW) share of full load limit
======== =================== ================== =====
quarter  21.85               37.4%              40%
idle     2.93                5.0%               15%
======== =================== ================== =====

Both limits are met, and the check behind ``make check-power`` passes both on these six reports.
Quarter load misses the plan's aim of 37%, which keeps 3 points of margin under the limit, by 0.4
points (run record "Quarter load at its definition"). A trial with merged gates in the slice, run
with the earlier random quarter-load traffic, cut about 0.8 points, but its smaller cells would
have filled the frozen slice outline to only 52.3% at the start, below the floorplan check's 53%
to 55%, so it was not kept.

Where quarter-load power sits
-----------------------------

The unit split gives each cell of the power runs to one unit, by the flops, gates and outputs
that it serves (run record "Power by unit and register group", How power is split). A clock
buffer that serves several units counts as the shared tree. At quarter load, with small units
taken together, as shares of the block's 21.85 mW:

===== ===================== =============== =====
level unit                  mW in the block share
===== ===================== =============== =====
slice slice table           4.90            22.4%
slice clock tree, shared    4.66            21.3%
slice write buffer and data 3.34            15.3%
slice snoop queue           1.86            8.5%
slice ingress registers     0.78            3.6%
slice release               0.22            1.0%
slice control and egress    0.13            0.6%
slice all                   15.91           72.8%
top   steering              1.36            6.2%
top   clock tree, shared    1.13            5.2%
top   queues                0.85            3.9%
top   ingress               0.83            3.8%
top   ports and slice pins  0.57            2.6%
top   data merge            0.50            2.3%
top   7 other units         0.70            3.2%
top   all                   5.94            27.2%
===== ===================== =============== =====

The other units at the top are the merges of responses and releases, the registers, the error
counters, MBIST, the clock enables and the reset.

Nearly three quarters of quarter-load power is in the slices. Each slice's root gate was open in
39.4% of the window, and while it is open the slice's tree runs down to every fine-grained gate,
whether that gate opens or not. The 82 leaf buffers that drive those gates draw 0.74 mW a slice.
The 544 slice flops without a fine-grained gate, mostly entry flags, add 0.27 mW a slice. At the
top, the shared tree runs at every load.

IR drop
-------

Sign-off's IR check gives the static drop on each rail from ideal sources at the level's
full-load power. The slice is fed at the 23 pin shapes of each net on its M6 straps. The top is
fed at its 63 bumps, where each bump's pad meets its net's M9 straps (340 points for VDD and 288
for VSS). In the top's run each slice counts with the 16.27 mW of its own run, so the top's
power is that of the whole block, with the SRAMs at sign-off's figure.

===== ========== ====== ====== ========== ============== ==============
level power (mW) VDD    VSS    worst (mV) worst at x1.25 share at x1.25
===== ========== ====== ====== ========== ============== ==============
slice 16.27      0.329% 0.292% 2.30       0.41%          0.75%
top   145.60     0.962% 0.875% 6.74       1.20%          2.25%
sum                                       1.61%          3.00%
===== ========== ====== ====== ========== ============== ==============

Static drop is linear in current, so the column at 1.25 times full-load power is the worst
full-load drop scaled by 1.25, not a run of its own. The shares are the split of the 3% budget
between the levels (Snoop responder design plan, Power grid and IR drop). Both levels stay under
their shares. Their sum at 1.25 times full-load power, 1.61%, bounds the drop from a bump to a
slice's cells.

The slice's worst point on both rails is its request SRAM (``u_release.u_sram.u_ram``). In the
top the worst VDD point lies at the slice ``g_column[3].g_slice[0]`` and the worst VSS point at
``g_column[0].g_slice[1]``.

Runs behind the figures
-----------------------

=============================== ====================================================
figures                         run
=============================== ====================================================
power by level, group and SRAM  sign-off's power checks: the slice's three runs 00:32
                                to 00:42, the top's full load 00:15 to 00:20, idle
                                00:25 to 00:29 and quarter load 00:45 to 00:48
power by unit                   ``make power-groups`` at 00:51, on the same reports
IR drop, slice                  the slice's whole sign-off run, 23:35 to 23:48
IR drop, top                    the top's whole sign-off run, 23:48 to 00:14
=============================== ====================================================

Every run was on the release 1.1 layouts, built by ``make signoff`` in a clean checkout of commit
b4adc1b on 20 and 21 December. The slice's layout has the same DEF as slice-route-7 and the top's
the same DEF as top-route-12, and the top's runs read the slice's views of that layout. Both
whole runs gave SIGNOFF PASS. The check behind ``make check-power`` passed on the six reports at
00:48, and the whole ``make -j 4 checks`` passed after it (00:50).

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
