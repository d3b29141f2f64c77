Snoop responder power
=====================

At full load about half of the snoop responder's standard-cell power goes into its clock
network, so that is where the design saves power. Each of the eight slices has a root clock gate that stops the slice's whole tree once
the slice has been idle for ``HYSTERESIS`` cycles, and below it a small fine-grained gate for
each register enable. The top's tree runs whenever ``clk`` does, with gates of up to 32 flops
below it. The 16 SRAMs, two in each slice, are selected only on access. The figures here are for
the final layouts, slice-route-7 and top-route-10, both built from commit b85b71b, at 1 GHz.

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
quarter load ``+test=quarter``  every channel at a quarter of full load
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
quarter  215 to 2615 2400   24%    22%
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

======== =========== ====== ===== ====== ======
workload level       clock  flops logic  total
======== =========== ====== ===== ====== ======
full     slice, each 3.473  1.179 0.718  5.370
         slices, x8  27.785 9.432 5.746  42.963
         top, own    2.254  3.640 10.126 16.020
         whole block 30.04  13.07 15.87  58.98
quarter  slice, each 1.461  0.417 0.214  2.092
         slices, x8  11.691 3.333 1.711  16.736
         top, own    1.677  1.498 2.706  5.882
         whole block 13.37  4.83  4.42   22.62
idle     slice, each 0.008  0.015 0.057  0.080
         slices, x8  0.060  0.119 0.459  0.639
         top, own    1.493  0.759 0.119  2.370
         whole block 1.55   0.88  0.58   3.01
======== =========== ====== ===== ====== ======

At full load the slices' clock networks draw about half of the block's standard-cell power, and
the top's logic draws another sixth, 3.88 mW of it in the steering of write-back data along the
spine. At idle every root gate is closed. What remains is the top's own tree (1.38 mW) and the
top's 566 flops without a fine-grained gate, such as the credit counters and the error
counters (0.69 mW).

SRAMs
-----

The SRAMs have Liberty views for the typical corner only, and their power is what those views
state for the accesses of the simulation. The SRAM figures are therefore estimates.

======== ============== ========= ================= ========== ===========
workload SRAMs, a slice SRAMs, x8 sign-off, a slice difference whole block
======== ============== ========= ================= ========== ===========
full     5.698          45.58     10.898            5.200      104.57
quarter  2.567          20.53     7.767             5.200      43.15
idle     0.258          2.06      5.458             5.200      5.07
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
quarter  22.62               38.3%              40%
idle     3.01                5.1%               15%
======== =================== ================== =====

Both limits are met, and the check behind ``make check-power`` passes both on these six reports.
Quarter load still misses the aim of 37%, which keeps 3 points of margin under the limit, by 1.3
points (run record "Power of the three workloads"). A trial with merged gates in the slice came
to about 37.5%, but its smaller cells would have filled the frozen slice outline to only 52.3% at
the start, below the floorplan check's 53% to 55%, so it was not kept.

Where quarter-load power sits
-----------------------------

The unit split gives each cell of the power runs to one unit, by the flops, gates and outputs
that it serves (run record "Power by unit and register group", How power is split). A clock
buffer that serves several units counts as the shared tree. At quarter load, with small units
taken together, as shares of the block's 22.62 mW:

===== ===================== =============== =====
level unit                  mW in the block share
===== ===================== =============== =====
slice slice table           5.22            23.1%
slice clock tree, shared    5.05            22.3%
slice write buffer and data 3.38            14.9%
slice snoop queue           1.98            8.7%
slice ingress registers     0.76            3.4%
slice 2 other units         0.34            1.5%
slice all                   16.74           74.0%
top   steering              1.32            5.8%
top   clock tree, shared    1.14            5.0%
top   ingress               0.84            3.7%
top   queues                0.83            3.7%
top   ports and slice pins  0.53            2.3%
top   data merge            0.49            2.2%
top   7 other units         0.74            3.3%
top   all                   5.88            26.0%
===== ===================== =============== =====

The other units are the release and the control and egress logic in the slice, and at the top
the merges of responses and releases, the registers, the error counters, MBIST, the clock
enables and the reset.

Three quarters of quarter-load power is in the slices. Each slice's root gate was open in 42.6%
of the window, and while it is open the slice's tree runs down to every fine-grained gate,
whether that gate opens or not. The 82 leaf buffers that drive those gates draw 0.80 mW a slice.
The 544 slice flops without a fine-grained gate, mostly entry flags, add 0.29 mW a slice. At the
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
top   146.17     0.963% 0.875% 6.74       1.20%          2.25%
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

============================== ===================================================
figures                        run
============================== ===================================================
power by level, group and SRAM sign-off's power checks, 17:40 to 17:59
power by unit                  ``make power-groups`` at 17:59, on the same reports
IR drop, slice                 the slice's whole sign-off run, 17:40 to 18:01
IR drop, top                   the top's whole sign-off run, 18:02 to 18:34
============================== ===================================================

Every run was on the final layouts, slice-route-7 (17:36) and top-route-10 (17:38), built from
commit b85b71b, and the top's runs read the slice's views of slice-route-7. Those whole runs
ended FAIL only on their record checks, which still held the first layouts' figures. ``make
signoff`` in a clean checkout of commit effe842 then built the same layouts, byte for byte, and
its whole runs gave SIGNOFF PASS at both levels (slice 18:43 to 18:59, top 18:59 to 19:31). Its
power checks (19:32 to 19:52) gave every figure above to the last digit, and the release runs read
the same IR drop (slice 0.329% at 19:33 to 19:50, top 0.963% at 19:50 to 20:27).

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
