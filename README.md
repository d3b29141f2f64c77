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

**Status: release 2.1. Both levels give SIGNOFF PASS in their whole runs. The release runs fail:
the slice's on the mutants bar, which counts the locked bench alone there, and the top's only
because it reads the slice's failed report (see Open).**
Release 2.1 is release 2.0 with every wait in the slice bounded and the transitions of
`mbist_mode` timed. The write buffer takes the write-back SRAM's port after one line read with a
beat buffered, and the pull pick, the release picks of entries and slots, and the choice between
entry and slot releases go round robin, so a stream of snoop reads or of other pulls and releases
no longer holds back a line, pull or release (Snoop responder design plan, section Throughput;
Design review, R27 to R30). The memory test's constraints leave `mbist_mode` free, so sign-off
and flat timing time its edges. Both levels were laid out again with release 2.0's flow, to which
the top gains a setup swap after the hold recovery, and the hold recovery now counts hold buffers
of trees that follow one another on a path.

## Targets and results

The figures come from one build on 22 and 23 December. `make signoff` in a clean checkout of
commit 89d644b with a fresh `build/` laid out both levels (00:13 to 00:18 on 23 December), ran the
whole sign-off of both with `--record`, the hand-off views and the project's own checks, which
stopped at the check of the committed bump sources against the new top outline. After a pull to
commit 60c5983, which writes them again, the same build ran both whole runs again with `--record`
(slice 01:30 to 01:40, top 01:40 to 02:01 on 23 December, both SIGNOFF PASS) and the checks that had not run. Paths through the SRAMs rest on their
typical-only timing views, and SRAM power on their Liberty, so both are estimates, as sign-off
notes.

| target | limit | slice | top | source |
|---|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | >= 0 | +60.8 ps (2.0: +50.4) | +5.3 ps (2.0: +24.9) | sign-off `slack`, every mode, `mbist_mode` free in `mbist` |
| hold at SS and FF (8 ps uncertainty), every clock gate's check included | >= 0 | +10.2 ps at SS, +13.2 ps at FF (2.0: +13.5 at FF) | +35.5 ps at SS, +11.4 ps at FF (2.0: +11.3 at FF) | sign-off `slack` |
| setup and hold flat across the hierarchy, hold at SS and FF | >= 0 | -- | setup +26.3 ps, hold +7.4 ps at FF and +10.4 ps at SS | `make flat-timing`, every mode, shift included |
| `mbist_mode` edges, 500 ps outside the block | >= 0 | +151.1 ps setup, +28.7 / +27.7 ps hold (own session) | setup +52.2 ps, hold +24.7 ps at SS and +28.5 ps at FF | `make flat-timing`, mode `mbist` |
| `clk_en` at each slice's root gate | top side <= 250 ps | -- | 193.3 ps at most, gate check +431.6 ps | `make flat-timing` |
| starvation cases: a line, pull and release behind their slice's churn | within a bound | -- | 13 to 16, 104 and 14 to 22 cycles (2.0: never within 200 to 400) | `make bench-starvation` |
| standard-cell power at full load (release 2.0 goal) | <= 4.4 / 14.5 mW | 3.989 mW (2.0: 3.855) | 14.079 mW in its own cells (2.0: 14.159) | sign-off `goals`, `power_mw - macro_power_mw` |
| quarter-load power, standard cells | <= 40% of full (aim 38%) | 36.0% | 39.4%; block 37.1% (2.0: 37.0%) | `make check-power` |
| idle power, standard cells | <= 15% of full | 1.7% | 16.0%; block 6.1% (2.0: 6.3%) | `make check-power` |
| full-load power, sign-off's figure | -- | 14.85 mW (10.86 in SRAMs) | 132.91 mW with the slices | sign-off `power` |
| snoop to response | <= 8 cycles | -- | 6 | bench `+test=latency` |
| snoop to first data beat | <= 10 cycles | -- | 9 | bench `+test=latency` |
| first chunk, snoop in its line's last beat's cycle | <= 10 cycles | 9 | 9 | bench `last_beat_data_cycles`, every slice, clock running and stopped |
| snoop and data rates, full load | >= 97% | -- | 100% / 100% | bench `+test=workload` |
| cells (synthesized; limit is twice the estimate) | 46,000 / 26,000 | 24,875 (23,000 planned) | 14,789 own (13,000 planned) | sign-off `size` |
| placed cells, whole block | about 197,000 estimated | 29,246 each | 25,441 own, 259,409 in all | `make cell-classes` |
| die area (goal: the frozen outline's, as a ceiling) | 12,494 / 145,536 um2 | 98.172 x 125.280 um (12,299) | 449.712 x 321.300 um (144,492), 1.400 | sign-off `goals` |
| starting utilization after the scan swap | 54% | 54.06% | -- | `make check-floorplan` |
| channels between slices | <= 12 um | -- | 11.988 um (spine 50.22 um) | top outline script |
| static IR drop at full load | 0.6% / 1.8% | 0.36% | 0.87%, fed at the 63 bumps | sign-off `ir` |
| SLVT share | <= 35% | 9.0% (2.0: 8.7%) | 10.6% (2.0: 16.4%) | `make check-gating` |
| flops behind clock gates, whole block | >= 92% | 100% (root gate) | 99.3% of the block's 68,891 flops | `make check-gating` |
| scan chains | <= 600 flops | 18 of 441-442 | 156 in all, 441 to 449 flops | `make check-scan` (flush through every chain) |
| no unknown control output after reset | every output | pass | pass | `make check-reset` (RTL and final netlists) |
| MBIST on the final netlists | pass, fault caught | -- | pass; a stuck bit is caught and named | `make check-mbist-netlist` |
| DRC, LVS, routing | clean | pass | pass (the slices' GDS merged) | sign-off `drc`, `lvs`, `routing` |
| line and branch coverage | >= 90% | 99.1% / 98.6% | 99.5% / 98.8% | sign-off `coverage` |
| mutants, all / control logic | >= 85% / >= 70% | 86.7% / 95% with the project's benches; 83.3% / 90% with the locked bench alone | 96.7% / 90% (the same with the locked bench alone) | sign-off `mutants` |

## Closed and open

Closed:
- Starvation in the slice: a lone write-back beat waits for one line read at most, and the pull,
  entry release and slot release picks and the turn between entry and slot releases are round
  robin. The starvation bench (`make bench-starvation`, in CI) runs the three cases at the block's
  ports with the locked reference model; release 2.0's RTL and each patch that brings back one old
  choice fail it (`make bench-starvation-bad`, in CI), and the locked bench keeps 6, 9 and 9
  cycles (Testbench, Starvation cases). The pipeline model holds the owed write and passes with
  every cover, and the slice's RTL is proved equal to release 1.2's with the same picks patched in
  (`make equiv-release-slice`, in CI).
- `mbist_mode`'s edges: the memory test's mode leaves the port free at both levels, sign-off's
  slack check times it, and flat timing reports its worst slack and fails where it is held
  (`make check-flat-timing-bad`).
- The top's hold recovery now counts the hold buffers of other trees on each buffer's worst paths
  (on the first layout, four trees in series took 153 ps out of a 137 ps path), keeps buffers
  before cells that the flow holds, and its last check stops the stage on a miss, which a pipe had
  hidden (`make hold-recovery-bad` on a case with trees in series).
- A setup swap on the routed top (`make top-setup-swap`) moves the cells of paths under 20 ps at
  SS to their SLVT twins without moving a wire: 33 cells, which took the top's worst setup in
  sign-off from -4.4 to +5.3 ps.
- The specification follows the design in 21 places (release loop, snoop credits, slot and entry
  precedence, `axi_phase`'s budget, AXI, STATUS, errors, order of lines, resets, HYSTERESIS, MBIST
  results, the slice's grants and outputs), and states the bounded waits.
- Everything closed in release 2.0 stands on the new layouts: power goals, quarter and idle
  ratios, flat timing in every mode, scan flush, reset, MBIST on the final netlists, views (31 of
  31 at each level).

Open, and weaknesses:
- The release runs fail. The slice's fails the mutants bar, and the top's fails `levels` alone
  because it reads the slice's report. The new picks moved the slice's draw, and the
  locked bench alone catches 25 of 30 mutants over all modules (83.3%, bar 85%) and 18 of 20 in
  control logic. Whole runs count the project's three benches as extra benches and catch 26 of 30
  and 19 of 20, but a release run counts the locked bench alone. The survivors are mutant 14, which
  releases a freed slot on the edge of its line's second read, one cycle early, 98, which moves
  the entry release pick's place on edges without a release, and release 2.0's three that stand on
  reasoning (Testbench, Release 2.1's slice). No test within the interface's rules tells 14 or 98
  from the design.
- The top's setup margin at SS is +5.3 ps in sign-off, against +24.9 ps in release 2.0; its worst
  path runs from `cc_rel_ready` into a clock gate's enable.
- Four input-port paths from `h2d_rsp_cqid[7]` keep 12.3 to 13.5 ps of hold at FF in the hold
  recovery's own check, under its 25 ps port margin, because no buffer's worst path sets them;
  flat timing reads hold +7.4 ps at FF.
- The top's quarter-load ratio alone is 39.4% and its idle ratio 16.0%, above the aim of 38% and
  the limit of 15% that the block meets (37.1% and 6.1%); the top's tree runs at every load.
- 475 top flops and 77 slice flops still load in every cycle; the plan gives the reasons (section
  Power recovery for release 2.0, Changes).
- The top's flow still inserts hold buffers on the global route's estimate and takes most of them
  out after routing (2,303 of 4,434 on release 2.1's top).
- The beat-bus segments of release 2.0 are covered by the bench, not by an equivalence proof.
- Place 6 of the slice's queue, the top's MBIST sequencer branch and `fields_load` stuck at 1 in one
  slice copy survive in the top's draw; the last two were not studied.
- The model's second counterexample reaches its hazard in the bench only with the slice's grants a
  cycle earlier than the model's trace, and `make model` was not timed at a load of 11 to 18.
- The order of lines for snoops to one line, which the specification now states, is checked by
  neither the locked scoreboard nor the starvation bench.

## Release 2.1

Release 2.1 is commit 3654efe, tagged `v2.1`. The commits after it change documents only. The
build that made it:
- `make signoff` in a clean checkout of commit 89d644b with a fresh `build/` laid out both levels
  (00:13 to 00:18 on 23 December) with DEFs equal byte for byte to those of the main build's
  layouts (runs table, slice-route-11 and top-route-24). Its whole runs gave SIGNOFF PASS for
  `snoop_slice` (00:18 to 00:28, 28 checks passed) and `snoop_responder` (00:28 to 00:50, 29
  passed), the hand-off views passed 31 of 31 at each level (00:50), and the checks ran to 01:29,
  where the check of the committed bump sources stopped them: they still had release 2.0's top
  outline.
- After a pull to commit 60c5983, which writes the bump sources again, the same build ran both
  whole runs again with `--record`: SIGNOFF PASS for `snoop_slice` (01:30 to 01:40, 28 passed)
  and `snoop_responder` (01:40 to 02:01, 29 passed, static drop 0.870% where the old bumps had
  given 0.876%), then the checks that had not run (bump sources, placed cells, the top's
  release proof, hold buffers by group, power reconciliation), which all passed.
- Commit 3654efe adds the record of both runs to `runs/signoff.csv`, the excerpts in
  `runs/signoff/` and both pictures. Sign-off's release runs on that commit, in a clean checkout on
  the same build: `snoop_slice` SIGNOFF FAIL (02:16 to 02:27, 28 passed, the record 37 of 37),
  failed on the mutants bar alone, 25 of 30 with the locked bench (83.3%); `snoop_responder`
  SIGNOFF FAIL (02:27 to 02:50, 29 passed, the record 37 of 37, mutants 96.7% and 90% with the
  locked bench), failed on `levels` alone, because the slice's last report says FAIL. Release 2.1
  is therefore signed off in its whole runs and not in its release runs. Excerpts are in
  `runs/signoff/`.
- CI (`.ci/run` on a clean clone with an empty `HOME`): on commit 69d1313, 17 passed, 0 failed in
  24 minutes (23:37 to 00:01); on commit 3654efe, 17 passed, 0 failed in 23 minutes (02:15 to
  02:39). The commits after it change documents only.

## Earlier releases

Release 2.0 is commit 21d70ff, tagged `v2.0`, signed off at both levels with the power recovery
(whole runs and release runs SIGNOFF PASS, run record "Power recovery for release 2.0"). Release
1.2.1 is commit 9882c5d, tagged `v1.2.1`, signed off at both levels: release 1.1's layouts
with the last-beat ECO on the slice, made as a functional ECO on the routed database with its own
sign-off configurations. Release 1.1 is commit 2e6e3f5 (`v1.1`), release 1.0 commit aee2b93
(`v1.0`). An earlier release rebuilds from its tag: `git checkout v2.0`, then `make signoff`
and `make release` there. Its sign-off compares the project with the lock that sign-off finds at
the time.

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
| `make slice`, `make top` | each level from netlist to GDS; the slice also writes the views the top reads, and the top's stages end with the hold recovery and the setup swap on the routed database |
| `make model` | both protocol models (outside CI, about 1.5 minutes) |
| `make bench`, `make bench-pull-port`, `make bench-survivors`, `make bench-starvation` | the locked testbench's runs; the extra benches of pulls under snoop reads, of held snoops with a stale entry and of the starvation cases |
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
