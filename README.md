# Snoop responder

The snoop responder is the part of a CXL 3 Type-2 accelerator's device coherency engine that
answers host snoops on one x16 port. It checks every H2D snoop against the device's outstanding
requests and dirty write-backs, returns D2H responses with the dirty line's data where it holds
one, and holds a response that would break ordering until the GO or completion it waits for.
It is built in ASAP7 at 1.0 GHz as eight address-interleaved slices (`snoop_slice`, one hardened
partition placed eight times, each with a 64x256 write-back SRAM and a 32x46 request SRAM) and a
top (`snoop_responder`) with the steering, the response and data merges, the AXI4-Lite registers
and MBIST.

![The top, routed: eight slices in two mirrored rows about the spine](runs/snoop_responder.png)

**Status: release 2.0, signed off at both levels.**
Release 2.0 is release 1.2.1 with a power recovery and new layouts of both levels: one clock gate
per register group of up to 32 flops in the slice, the slice's entry flags gated per entry, gates
for the top's credit counters and MBIST registers, a write-back beat bus cut at the columns, a
minimum input delay for the slice's inputs from the top's real launch, outlines derived again
for 54% starting utilization, and a hold recovery on the routed top that takes out the hold
buffers that the extracted wires show to be spare (Snoop responder design plan, section Power
recovery for release 2.0). Standard-cell power at full load fell from 59.4 to 45.0 mW. The
last-beat ECO of release 1.2 is folded into `rtl/` and the bench.

## Targets and results

The figures come from one build on 21 and 22 December. `make all` in a clean checkout of commit
5f985f2 with a fresh `build/` laid out both levels (22:53 to 22:57). After a pull to commit
ee4e557, which only empties the pending list, `make signoff` there ran the whole sign-off of both
levels with `--record` (22:59 to 23:36), the hand-off views and the project's own checks (23:36 to
00:13); `runs/signoff.csv` holds both records (section Release 2.0). Paths through the SRAMs rest
on their typical-only timing views, and SRAM power on their Liberty, so both are estimates, as
sign-off notes.

| target | limit | slice | top | source |
|---|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | >= 0 | +50.4 ps (1.2.1: +53.8) | +24.9 ps (1.2.1: +35.7) | sign-off `slack`, every mode |
| hold at FF (8 ps uncertainty), every clock gate's check included | >= 0 | +13.5 ps (1.2.1: +5.0) | +11.3 ps (1.2.1: +12.6) | sign-off `slack` |
| setup and hold flat across the hierarchy, hold at SS and FF | >= 0 | -- | setup +35.7 ps, hold +5.3 ps at FF and +36.3 ps at SS | `make flat-timing`, every mode, shift included |
| `clk_en` at each slice's root gate | top side <= 250 ps | -- | 191.8 ps at most, gate check +399.9 ps | `make flat-timing` |
| standard-cell power at full load (release 2.0 goal) | <= 4.4 / 14.5 mW | 3.855 mW (1.2.1: 5.49) | 14.159 mW in its own cells (1.2.1: 15.46) | sign-off `goals`, `power_mw - macro_power_mw` |
| quarter-load power, standard cells | <= 40% of full (aim 38%) | 35.9% | 39.4%; block 37.0% (1.2.1: 37.3%) | `make check-power` |
| idle power, standard cells | <= 15% of full | 1.8% | 16.1%; block 6.3% | `make check-power` |
| full-load power, sign-off's figure | -- | 14.72 mW (10.87 in SRAMs) | 131.93 mW with the slices | sign-off `power`, `make power-reconcile` |
| snoop to response | <= 8 cycles | -- | 6 | bench `+test=latency` |
| snoop to first data beat | <= 10 cycles | -- | 9 | bench `+test=latency` |
| first chunk, snoop in its line's last beat's cycle | <= 10 cycles | 9 | 9 | bench `last_beat_data_cycles`, every slice, clock running and stopped |
| snoop and data rates, full load | >= 97% | -- | 100% / 100% | bench `+test=workload` |
| cells (synthesized; limit is twice the estimate) | 46,000 / 26,000 | 24,532 (23,000 planned) | 14,792 own (13,000 planned) | sign-off `size` |
| placed cells, whole block | about 197,000 estimated | 28,868 each | 24,534 own, 255,478 in all | `make cell-classes` |
| die area (goal: the frozen outline's, as a ceiling) | 12,494 / 145,536 um2 | 97.848 x 124.740 um (12,206) | 447.984 x 319.950 um, 1.400 | sign-off `goals` |
| starting utilization after the scan swap | 54% | 54.00% | -- | `make check-floorplan` |
| channels between slices | <= 12 um | -- | 11.880 um (spine 49.95 um) | top outline script |
| static IR drop at full load | 0.6% / 1.8% | 0.38% | 0.86%, fed at the 63 bumps | sign-off `ir` |
| SLVT share | <= 35% | 8.7% (1.2.1: 12.0%) | 16.4% (1.2.1: 9.0%) | `make check-gating` |
| flops behind clock gates, whole block | >= 92% | 100% (root gate), 99.0% below it | 99.3% of the block's 68,363 flops | `make check-gating` |
| scan chains | <= 600 flops | 18 of 437-438 | 12 of 448-449, 156 in all | `make check-scan` (flush through every chain) |
| no unknown control output after reset | every output | pass | pass | `make check-reset` (RTL and final netlists) |
| MBIST on the final netlists | pass, fault caught | -- | pass; a stuck bit is caught and named | `make check-mbist-netlist` |
| DRC, LVS, routing | clean | pass | pass (the slices' GDS merged) | sign-off `drc`, `lvs`, `routing` |
| line and branch coverage | >= 90% | 99.1% / 98.5% | 99.5% / 98.8% | sign-off `coverage` |
| mutants, all / control logic | >= 85% / >= 70% | 86.7% / 90% | 96.7% / 90% | sign-off `mutants` |

## Closed and open

Closed:
- The power recovery: standard cells at full load 3.855 mW a slice and 14.159 mW in the top's own
  cells, under their goals of 4.4 and 14.5 mW, and 45.0 mW for the block against release 1.2.1's
  59.4. Quarter load 37.0% of full load (aim 38%, limit 40%), idle 6.3% (limit 15%), with every
  register at its reset value (Snoop responder power, and the run record "Power recovery for
  release 2.0").
- The top's hold recovery after routing (`make top-hold-recovery`, run by `make top`): the
  repairs before the detailed route had buffered hold on estimated wires, and on extracted wires,
  a corner a session, all 4,828 of the top's hold buffers sat on paths with 22.8 ps or more to
  spare at FF. The stage takes out the buffers that leave 15 ps on every path and 25 ps on
  input-port paths, buffers input-port paths under 20 ps, routes the touched nets again and
  measures both corners once more. It took out 3,037 buffers and 0.44 mW, and closed flat
  timing's two misses at test ports. `make hold-recovery-bad` (in CI) checks its choice on a small
  case and its final check on two bad tables.
- The slice's gates: 349 gates of up to 32 flops below the root gate, where release 1.2.1 had
  1,287, and the entry flags gated per entry by the OR of their bits' enables. The release proof
  shows the slice's RTL equal to release 1.2's register by register with every gate taken as its
  enable (`make equiv-release-slice`), and fails on a flag enable without its SRAM-write terms.
  The bench of pulls under snoop reads (`make bench-pull-port`) passes and fails on that copy
  (Design review, R23).
- The top's gates and beat bus: 91 more flops behind gates and the beat bus cut at the columns.
  The top's RTL is equal to release 1.2's with the beat-bus segments patched in
  (`make equiv-release-top`); the segments themselves are covered by the locked bench on RTL and
  both final netlists, which a trial copy with the column bit off by one failed.
- Boundary hold: a minimum input delay of 30 ps, derived at SS and FF from the top's launch on
  release 1.2.1's layouts (`make boundary-launch`), took the slice's hold buffers from 1,601 to
  653 on the same netlist, and no functional path between two gate groups needs one (Design
  review, R22 and R24).
- Outlines derived again from the new netlist: the slice 97.848 x 124.740 um at 54.00%, the top
  447.984 x 319.950 um at 1.400, channels 11.880 um, spine 49.95 um, with pins, macros, grid and
  bumps by query (`make check-floorplan` in CI).
- Three of the slice's six surviving mutants (23, 100 and 105) are killed by the project's own
  bench `survivors_tb` (`make bench-survivors`, and `make bench-survivors-bad` on their patches,
  both in CI); the other three stand with their reasons (Testbench, Surviving mutants).
- The last-beat ECO folded into `rtl/` and the bench, which now equals its locked copy; the ECO's
  method stays with rules that take a folder of patches.
- Plan, review table with R22 to R26 and their tests, the power report with the savings by change
  and the reconciliation of sign-off's figure, integration notes for the new outlines.
- `make model` in about 1.5 minutes (every property and cover kept; the write values are
  normalized after each write, an exact symmetry; run record "Protocol models within four
  minutes").

Open, and weaknesses:
- The slice's mutant score is 86.7% (26 of 30 caught) against a bar of 85%, where release 1.2's
  runs caught every mutant drawn. Sign-off's check runs the locked bench alone, so the three
  mutants that `survivors_tb` kills still count as survivors there. Mutant 8 was proved
  equivalent only on a copy with a shadow register; mutants 12 and 19 stand on reasoning
  (Testbench, Surviving mutants). The top's run (96.7% and 90%) leaves place 7's `fields_load`
  stuck at 1 in one slice copy and a branch of the MBIST sequencer alive, which were not studied.
- The top's quarter-load ratio alone is 39.4% and its idle ratio 16.1%, above the aim of 38% and
  the limit of 15% that the block meets (37.0% and 6.3%); the top's tree runs at every load.
- 475 top flops and 77 slice flops still load in every cycle; the plan gives the reasons (section
  Power recovery for release 2.0, Changes). Synthesis gives no gate where an enable reads a
  slice's output or the link's ready and the register takes the core reset.
- The top's flow still inserts hold buffers on the global route's estimate and takes most of them
  out after routing; the estimate puts the top's gated registers up to 108 ps later than the
  extracted wires do, and skipping that repair was not tried. 1,739 of the 1,791 buffers left sit
  behind the top's input ports.
- The beat-bus change is not covered by an equivalence proof: the proof takes the segments from
  a patch of release 1.2's RTL, and the bench covers them.
- Place 6 of the slice's queue still survives as a control mutant (Testbench, Surviving mutants).
- The model's second counterexample reaches its hazard in the bench only with the slice's grants a
  cycle earlier than the model's trace.
- `make model` was not timed at a load of 11 to 18; the busiest run had a load of 7.4 to 10.5.
- A build folder made before `build/source_times.tsv` existed gets the checkout's dates on its
  first use and redoes its stages once.

## Release 2.0

Release 2.0 is commit 21d70ff, tagged `v2.0`, signed off at both levels. The commits after it
change documents and the engine of one CI bad case, not the design or its flow. The build that
made it:
- `make all` in a clean checkout of commit 5f985f2 with a fresh `build/` (22:53 to 22:57 on 21
  December) laid out both levels, with DEFs equal byte for byte to those of the main build's
  layouts that set the flow (runs table, top-route-21).
- In the same checkout, after a pull to commit ee4e557, which only empties the pending list, `make
  signoff` ran the whole sign-off of both levels with `--record`: SIGNOFF PASS for `snoop_slice`
  (22:59 to 23:07, 28 checks passed) and for `snoop_responder` (23:07 to 23:36, 29 checks passed).
  It then wrote the hand-off views and ran the project's own checks, which all passed (23:36 to
  00:13 on 22 December).
- Commit 21d70ff adds the record of both whole runs to `runs/signoff.csv` and the top's picture.
  Sign-off's release runs on that commit, in a clean checkout on the same build: SIGNOFF PASS for
  `snoop_slice` (00:14 to 00:26, 29 checks passed, the record 37 of 37) and for `snoop_responder`
  (00:26 to 00:59, 30 checks passed, the record 37 of 37). Excerpts are in `runs/signoff/`.
- CI (`.ci/run` on a clean clone with an empty `HOME`): on commit e9e2f35, 15 passed, 0 failed in
  36 minutes (23:42 to 00:18) beside the whole runs' checks. On commit 3e73336 the survivor proof's
  bad case found no answer within its 1,200 s budget and `checks-bad` failed, so that bad case now
  runs with k-induction, which finds its trace in seconds (run record "Sequential proofs of the
  surviving mutants"). On commit a9f4b81: 15 passed, 0 failed in 18 minutes (02:06 to 02:24).

The top of release 2.0's first build (commit 5cad4d1, 21 December) drew 14.598 mW in its own cells
and missed flat timing at two test ports; the hold recovery after routing closed both. The run
record "Power recovery for release 2.0" follows the layouts that set the flow's settings, the
trials that were not kept, and the hold recovery.

## Earlier releases

Release 1.2.1 is commit 9882c5d, tagged `v1.2.1`, signed off at both levels: release 1.1's layouts
with the last-beat ECO on the slice, made as a functional ECO on the routed database with its own
sign-off configurations. Release 1.1 is commit 2e6e3f5 (`v1.1`), release 1.0 commit aee2b93
(`v1.0`). An earlier release rebuilds from its tag: `git checkout v1.2.1`, then `make signoff`
and `make release` there. Its sign-off compares the project with the lock that sign-off finds at
the time, which since release 2.0 holds the bench with the ECO's changes and the standard-cell
power goals, so the lock check and the power goals of a rebuilt release 1.2.1 fail against it.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file; `sim/` the SRAM simulation models |
| `eco/` | the make rules of a functional ECO, which take a folder of patches (`ECO_DIR`) |
| `tb/` | the self-checking top-level testbench and its reference model (locked) |
| `tests/` | the project's own test inputs: bad cases, mutants, the extra bench `tests/bench/` |
| `model/` | the two protocol models (message level and slice pipeline) |
| `constraints/` | SDC by level and mode (func, shift, mbist) |
| `flow/` | the layout flow's settings and hook scripts for both levels |
| `tools/` | everything that names the team's tools, with their versions (`tools/README.rst`) |
| `scripts/` | the project's own checks (scan flush, four-state reset, gating and SLVT shares, power ratios and reconciliation, flat timing, boundary launch, hold buffers by group, floorplan) and the hold recovery's choice of buffers |
| `signoff/` | sign-off configurations and the specification's limits |
| `doc/` | the plan, the interface specification, the review table, the models, the power report, integration notes |
| `runs/` | the run table, run records, sign-off excerpts and layout pictures |

## Building and checking

Tools needed: the team's synthesis, layout, simulation and equivalence tools (see
`tools/README.rst`), OpenROAD-flow-scripts with the ASAP7 platform at `$FLOW_HOME`, OpenROAD and
KLayout for pictures and the GDS merge, Verilator, Python 3, and the `signoff` command, which is
the project's sign-off. `make model` also needs the `rumur` package, which it installs, and
`make eco` the `python-sat` package, which it installs when it is missing.

| command | what it does |
|---|---|
| `make ci` | the test command: CI runs it through `.ci/run` |
| `make synth-slice`, `make synth-top` | synthesis of each level |
| `make slice`, `make top` | each level from netlist to GDS; the slice also writes the views the top reads, and the top's stages end with the hold recovery on the routed database |
| `make model` | both protocol models (outside CI, about 1.5 minutes) |
| `make bench`, `make bench-pull-port`, `make bench-survivors` | the locked testbench's runs; the extra benches of pulls under snoop reads and of held snoops with a stale entry |
| `make equiv-release-slice`, `make equiv-release-top` | the RTL of both levels against release 1.2's, register by register with gates as enables |
| `make checks` | the project's own checks on the layouts, power runs and flat timing included |
| `make boundary-launch`, `make hold-groups`, `make power-reconcile` | the top's launch into the slice's inputs at SS and FF, hold buffers by register group, sign-off's power figure by part |
| `make views` | the hand-off views of both levels under `build/views/`: GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF and SDC per mode |
| `make signoff` | both levels to GDS, the whole sign-off of both with `--record`, the hand-off views, then the checks |
| `make release` | sign-off's release runs of both levels, which compare their figures with `runs/signoff.csv` |
| `make eco ECO_DIR=eco/NAME` | a functional ECO on the routed slice, with `make eco-checks`, `make eco-top-start` and the configurations `signoff/snoop_slice_NAME.toml` and `signoff/snoop_responder_NAME.toml` that it brings |

`build/` holds every result; nothing in it is committed. At its top level, make gives each tracked
source whose content `build/source_times.tsv` has seen the date it was first seen with
(`scripts/source_times.py`), so a checkout laid anew on a build folder redoes only the stages whose
inputs' content changed. The top's stages always start afresh from its netlist, so `make top` runs
them only when `build/snoop_responder/pnr/top.done` is older than one of its inputs, taken wide
(every flow, layout and check script). The hand-off views are written anew on every call.
