Quarter load at its definition
==============================

Quarter load is full load's mix at a quarter of its snoop rate: 25% snoops, half of them hits on
written dirty lines with two data beats each, so 25% data beats, and write-back beats in the same
proportion as at full load. The bench drew every snoop and beat of the quarter run by chance, and
in the release 1.0 runs its window held 24% snoops and 22% data beats (590 and 547 in 2400
cycles), about 12% fewer transfers than the workload asks. The data path is the top's largest
load-dependent part, so the 38.3% ratio was measured below the load that it stands for.

The change
----------

The quarter run now goes in frames of eight cycles: a DirtyEvict and a dirty hit in cycle 0, a
miss in cycle 4, and write-back beats in cycles 2 and 6. Each frame's beats write the line that
the next frame hits. The window holds exactly 600 snoops, 600 data beats and 600 write-back beats
in 2400 cycles, 25.00% each, and the run fails when either rate, counted exactly, lies outside 24%
to 26% (``tests/quarter_bad.sh`` shows it failing at 23.75% and 22.50% on a copy that drops every
tenth hit). Full load is unchanged to the byte.

Ratios
------

Each row is ``make check-power``'s six runs (sign-off's power check, typical corner, every
register at its reset value), in mW of standard cells; the slice counts eight times.

=========================== ======== ======= ======= ======= ========= =====
layouts, bench              workload slice   top     whole   share of  limit
                                     (each)                  full
=========================== ======== ======= ======= ======= ========= =====
release 1.0, random quarter full     5.370   16.020  58.98   --        --
                            quarter  2.092   5.882   22.62   38.3%     40%
                            idle     0.080   2.370   3.01    5.1%      15%
release 1.0, regular        full     5.370   16.020  58.98   --        --
quarter                     quarter  1.989   6.165   22.08   37.4%     40%
                            idle     0.080   2.370   3.01    5.1%      15%
top chains by gate, regular full     5.370   15.450  58.41   --        --
quarter                     quarter  1.989   5.937   21.85   37.4%     40%
                            idle     0.080   2.296   2.93    5.0%      15%
=========================== ======== ======= ======= ======= ========= =====

The first rows are the release 1.0 sign-off's runs (19:32 to 19:52 on 20 December). The second
ran the new bench on the same layouts (22:23 to 22:41), and the third on the top laid out again
with its chains stitched by gate (run record "Top scan chains stitched by gate"), 23:00 to 23:10.
The ratio stays under its 40% limit and comes within 0.4 points of the 37% aim.

By unit at quarter load
-----------------------

``make power-groups`` split each set of runs by unit. At the top the regular traffic raises every
load-dependent unit, as the workload asks:

==================== ============= ============= ==============
top unit (mW)        release 1.0   regular       regular, new
                                   quarter       chains
==================== ============= ============= ==============
queues               0.832         0.901         0.855
ingress              0.837         0.876         0.828
steering             1.316         1.386         1.362
data merge           0.492         0.534         0.498
release merge        0.134         0.144         0.121
ports and slice pins 0.528         0.572         0.566
other units (1)      0.604         0.611         0.576
shared tree          1.139         1.139         1.130
standard cells       5.882         6.165         5.937
==================== ============= ============= ==============

(1) Response merge, registers, error counters, MBIST, clock enables and reset.

In the slice the same traffic costs less, although each slice now gets more data:

===================== ============= =============
slice unit (mW each)  release 1.0   regular
                                    quarter
===================== ============= =============
slice table           0.653         0.612
snoop queue           0.247         0.233
write buffer and data 0.422         0.418
release               0.028         0.028
ingress registers     0.095         0.098
control and egress    0.015         0.016
shared tree           0.631         0.583
standard cells        2.092         1.989
===================== ============= =============

The slice's root gate was open in 42.6% of the window's cycles with random traffic and in 39.4%
with the regular one. We take the cause to be that random messages come in bursts, which a slice
meets with its clock kept on through short gaps, while evenly spaced messages let the clock stop
between them. The runs do not show this directly. Most of the slice's quarter-load power is its tree and its gates'
clock pins, which follow the root's open share, so the slice fell by 0.10 mW, and eight slices
outweigh the top's 0.28 mW rise.

Not checked
-----------

The three workloads are still single runs of one seed each, at the typical corner. The slice's
figures come from one copy, ``g_column[0].g_slice[0]``, times eight. Glitch power is left out, as
the activity comes from a simulation without cell delays.
