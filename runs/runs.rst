Runs
====

Every run that decided something, in order. Times are the machine's on the day of the run.
Setup is the worst slack at SS with 5% derates and 30 ps uncertainty, hold the worst at FF. A
stage before the clock tree is timed with ideal clocks. Area is standard-cell area without fill.

========================= ============ ============== ========== ========== ========== ========== ========= ==========
run                       level        stage reached  setup WNS  setup TNS  hold WNS   overflow   router    cell area
                                                      (ps)       (ps)       (ps)                  DRC       (um2)
========================= ============ ============== ========== ========== ========== ========== ========= ==========
slice-synth-wb32 (05:22)  slice        synthesis      -349 (1)   -100,800   --         --         --        5,008
slice-place-1 (05:27)     slice        placement      -79.0      -3,204.7   --         --         --        5,008 (2)
slice-synth-wb16 (05:36)  slice        synthesis      -235 (1)   -52,790    --         --         --        4,285
slice-place-2 (05:38)     slice        placement      -4.8       -7.0       --         --         --        4,285 (2)
top-place-1 (06:15)       top          placement      -5.7 (3)   -5.7       -4         --         --        --
top-route-1 (07:15)       top          GDS            -64.4 (3)  -83.6      +10.2      561 edges  0         3,740
slice-route-1 (07:28)     slice        GDS            +24.4      0          +8.5       1 edge     0         5,460
slice-route-2 (08:16)     slice        GDS            +63.7 (4)  0          +11.0 (4)  0          0         5,358
top-route-2 (09:00)       top          GDS            -98.0 (3)  -2,213.6   +7.6       --         0         3,879
top-route-3 (10:01)       top          GDS            +19.9 (4)  0          +11.2 (4)  --         0         3,927
slice-route-3 (12:01)     slice        GDS            +55.0 (4)  0          +10.6 (4)  --         0         5,384
top-route-4 (12:05)       top          GDS            -31.7 (4)  -219.2     +11.2 (4)  --         0         3,778
top-route-5 (12:44)       top          GDS            +21.3 (4)  0          +7.5 (4)   --         0         4,012
top-route-6 (14:07)       top          GDS            +51.0 (4)  0          +7.5 (4)   --         0         4,025
slice-route-4 (16:53)     slice        GDS            +22.4 (5)  0          +8.9 (5)   --         --        5,498
top-route-7 (16:58)       top          GDS            -12.6 (5)  -28.8      +9.7 (5)   --         --        4,257
slice-route-5 (17:00)     slice        GDS            +3.1 (5)   0          +10.5 (5)  --         --        5,335
top-route-8 (17:10)       top          GDS            -3.8 (5)   -3.8       +9.9 (5)   --         --        4,053
top-route-9 (17:21)       top          GDS            +54.2 (5)  0          +7.6 (5)   --         --        3,797
slice-route-6 (17:23)     slice        GDS            -0.4 (5)   -0.4       +12.8 (5)  --         --        5,187
slice-route-7 (17:36)     slice        GDS            +57.5 (4)  0          +5.6 (4)   --         0         5,401
top-route-10 (17:38)      top          GDS            +30.0 (4)  0          +5.6 (4)   --         0         3,861
top-route-11 (22:13)      top          GDS            +40.8 (4)  0          +11.6 (4)  --         0         3,733 (6)
top-route-12 (22:47)      top          GDS            +35.7 (4)  0          +12.6 (4)  --         0         3,721
slice-eco-1 (03:57)       slice (7)    routing        --         --         --         7,582      10,038    --
slice-eco-2 (04:06)       slice (7)    GDS            +32.1 (4)  0          +5.5 (4)   --         0         5,533
slice-eco-3 (04:52)       slice (7)    GDS            +19.0 (4)  0          +5.4 (4)   --         0         --
slice-eco-4 (05:00)       slice (7)    GDS            +51.2 (4)  0          +5.7 (4)   --         0         5,520
slice-eco-5 (08:08)       slice (7)    GDS            --         --         --         --         --        --
slice-eco-6 (08:18)       slice (7)    GDS            +45.5 (4)  0          +5.8 (4)   --         --        --
slice-eco-7 (08:20)       slice (7)    routing        --         --         --         --         --        --
slice-eco-8 (08:30)       slice (7)    GDS            +53.8 (4)  0          +5.0 (4)   --         0         5,454
slice-route-8 (17:29)     slice        GDS            -- (8)     --         +12.0 (5)  --         --        5,258
top-route-13 (17:37)      top          GDS            -28.6 (5)  -248.9     +13.4 (5)  --         --        4,075
slice-route-9 (17:40)     slice        GDS            -- (8)     --         +15.2 (5)  --         --        5,269
top-route-14 (17:47)      top          GDS            +13.7 (5)  0          +9.1 (5)   --         --        3,757
slice-route-10 (18:08)    slice        GDS            +50.4 (4)  0          +13.5 (4)  --         0         5,177
top-route-15 (18:12)      top          GDS            +17.9 (4)  0          +13.3 (4)  --         --        3,999
top-route-16 (18:14)      top          GDS            +21.7 (5)  0          +4.8 (5)   --         --        3,941
top-route-17 (18:40)      top          GDS            +37.2 (5)  0          +19.9 (5)  --         --        4,069
top-route-18 (19:28)      top          GDS            -3.7 (5)   -3.7       +8.8 (5)   --         --        4,084
top-route-19 (19:33)      top          GDS            -18.2 (9)  -121.2     +7.6 (5)   --         --        4,036
top-route-20 (20:27)      top          GDS            +17.9 (4)  0          +13.3 (4)  --         0         4,000
top-route-21 (22:47)      top          GDS            +24.9 (4)  0          +11.3 (4)  --         0         3,748
slice-route-11 (23:07)    slice        GDS            +61.6 (4)  0          +13.2 (4)  --         0         5,229
top-route-22 (23:19)      top          GDS            +5.8 (5)   0          -15.5 (10) --         --        3,778
top-route-23 (23:28)      top          GDS            -4.4 (4)   -9.2       +12.3 (10) --         0         3,782
top-route-24 (00:10)      top          GDS            +5.3 (4)   0          +11.4 (4)  --         0         3,782
========================= ============ ============== ========== ========== ========== ========== ========= ==========

Notes on the table:

* (1) Synthesis's own estimate, before high-fanout nets are buffered.
* (2) Synthesized area. The placed slices are at 54% starting utilization after the scan swap.
* (3) Functional paths only. Paths from ``test_mode`` and ``scan_en``, which every sign-off mode
  holds constant, are left out.
* (4) Sign-off's slack check, on extracted parasitics at every corner.
* (5) The flow's final report, functional paths only. These were trials for the power change,
  built in scratch copies of the repository and never signed off: slice-route-4 and top-route-7
  with the RTL change alone, slice-route-5 and top-route-8 with gates of 32 flops at both levels,
  top-route-9 with the top's synthesis timed by the slice's view, and slice-route-6 with the
  chains stitched again by gate. The committed layouts are slice-route-7 and top-route-10.
  ``make signoff`` in a clean checkout of commit effe842 (18:37) built both again, with DEFs equal
  to theirs byte for byte, and its whole runs gave SIGNOFF PASS at both levels (slice 18:43 to
  18:59, top 18:59 to 19:31).

* (6) The top's chains stitched again by gate after the tree, from top-route-10's placement. Its
  final netlist failed simulation, because the script had moved a repair inverter shared with
  functional loads onto a chain's end. top-route-12 is the same run with the script mended
  (run record "Top scan chains stitched by gate").

* (7) The functional ECO on the routed release 1.1 slice (run record "Functional ECO for the
  last-beat case"). slice-eco-1 placed the 1,864 new cells of the first patch at the middle of
  every cell they touch, and its detailed route did not close. slice-eco-2 took the beat from the
  SRAM's write data (1,212 new cells) and repaired to the flow's 10 ps. slice-eco-3 reused
  complements of layout nets (1,026 new cells) and repaired again after extracting the routed
  wires. slice-eco-4 repaired the new cones to 50 ps in the functional mode and was the first
  layout of release 1.2 (commit cc2c5b4), which added 1,615 cells against the goal of 1,231.
  slice-eco-5 to slice-eco-8 ran on the patch that ties the read condition's net (268 new cells):
  slice-eco-5 repaired as slice-eco-4 did, slice-eco-6 held the released nets without a pin on a
  new cell, slice-eco-7 added a fanout limit, and slice-eco-8 applied the flow's dont-use list and
  a routed repair on every violating endpoint. Their setup and hold are from sign-off's slack
  check alone. slice-eco-8 is release 1.2's slice; ``make signoff`` in a clean checkout of commit
  d339b0b built it again with the same DEF byte for byte, and its whole run gave SIGNOFF PASS.

* (8) The flow's final report reads only the path from ``test_mode`` into the root gate's test
  enable, which every sign-off mode holds constant.
* (9) In the flow's view with the test ports' budgets tightened by the flat offset.
* (10) The hold recovery's own check at FF, on extracted wires a corner a session.

Release 2.0 (run record "Power recovery for release 2.0"): slice-route-8 to -10 set the SRAM clock
buffer and the boundary budget, and top-route-13 to -19 the port registers and the hold margin.
top-route-16, -18 and -19 were trials not kept; top-route-17 (hold margin 20 ps) met flat timing
but not the top's power goal. The kept layouts are slice-route-10 and top-route-15. ``make
signoff`` in a clean checkout of commit e9d5591 (19:37) built both again with the same DEFs, byte
for byte, and the slice's whole run gave SIGNOFF PASS. The top's whole run failed sign-off's
electrical check on a port whose buffer the repairs had taken into a gate, so the top was laid out
again in the same build at commit 8ba3914, with the buffer put back (top-route-20, 20:27), and its
whole run (20:32 to 21:05) failed only the goal on the top's cell power, 14.598 mW against 14.5.
top-route-21 is top-route-20's routed database after the new hold recovery stage, which took out
3,037 of its 4,828 hold buffers (run record "Power recovery for release 2.0", section Hold recovery
after routing). ``make all`` in a clean checkout of commit 5f985f2 with a fresh build folder (22:53
to 22:57) built both levels again with the same DEFs as top-route-21's build, byte for byte. There,
after a pull to commit ee4e557, which only empties the pending list, ``make signoff`` ran the whole
runs with ``--record`` and gave SIGNOFF PASS at both levels (slice 22:59 to 23:07, top 23:07 to
23:36): the top's own cells drew 14.159 mW. The release runs on commit 21d70ff, which adds the
record, passed at both levels (slice 00:14 to 00:26, top 00:26 to 00:59 on 22 December).

Release 2.1 (run record "Fair picks and mbist_mode timing for release 2.1", 22 December): the
RTL with the fair picks, laid out anew with release 2.0's flow. slice-route-11 is the slice.
top-route-22's hold recovery took out buffers of trees in series, and its check's miss was lost
in a pipe. top-route-23 takes the buffers in series into account, and the top's whole run in a
clean checkout of commit 69d1313 failed setup at SS by 4.4 ps on one input path. top-route-24 is
top-route-23 after the new setup swap, with sign-off's slack check alone. ``make signoff`` in a
clean checkout of commit 89d644b with a fresh build folder (00:13 on 23 December) built both again
with the same DEFs as slice-route-11's and top-route-24's builds, byte for byte, and gave SIGNOFF
PASS at both levels (slice 00:18 to 00:28, top 00:28 to 00:50). Its checks stopped at the bump
sources, which still had release 2.0's outline, so after a pull to commit 60c5983 the same build
ran both whole runs again with ``--record`` (slice 01:30 to 01:40, top 01:40 to 02:01, SIGNOFF
PASS) and the remaining checks. Commit 3654efe adds the record.

Release 1.1: ``make signoff`` in a clean checkout of commit b4adc1b (23:30) rebuilt both levels
with DEFs equal byte for byte to slice-route-7's and top-route-12's, and its whole runs gave
SIGNOFF PASS at both levels (slice 23:35 to 23:48, top 23:48 to 00:14). The release runs on commit
2e6e3f5, which adds the record, passed too (run excerpts in ``runs/signoff/``).

Release 1.2.1 made no layout run: the top ECO's frozen table takes release 1.1's routed top
database as its start, and the top's whole run on the build of commit d339b0b, in a clean checkout
of commit 624f088 (13:03 to 13:27 on 21 December), gave SIGNOFF PASS with release 1.2's figures,
and the release runs of both ECO levels on commit 9882c5d passed (run record "Functional ECO for
the last-beat case").

Records:

* `First synthesis and the write-back entries <slice_synthesis.rst>`_
* `Slice placement <slice_placement.rst>`_
* `Top placement and routing <top_route.rst>`_
* `Slice routing and sign-off <slice_route.rst>`_
* `Top timing after routing <top_timing.rst>`_
* `Rule M4.W.3 and the top's timing after the grid change <top_closure_m4.rst>`_
* `Power by unit and register group <power_diagnosis.rst>`_
* `Power of the three workloads <power.rst>`_
* `Closure after the power change <power_closure.rst>`_
* `MBIST on the final netlists <mbist_netlist.rst>`_
* `Sequential proofs of the surviving mutants <mutant_proofs.rst>`_
* `Top scan chains stitched by gate <top_scan_restitch.rst>`_
* `Quarter load at its definition <power_quarter.rst>`_
* `Bench build with assertions <bench_assertions.rst>`_
* `Pipeline model with the last-beat forwarding <model_last_beat.rst>`_
* `Functional ECO for the last-beat case <eco_last_beat.rst>`_
* `Protocol models within four minutes <model_time.rst>`_
* `Fair picks and mbist_mode timing for release 2.1 <release21.rst>`_
* `Power recovery for release 2.0 <power_recovery.rst>`_
* `Tests for the slice's surviving mutants <survivor_tests.rst>`_
