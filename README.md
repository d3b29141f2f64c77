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

**Status: release 1.2.1, signed off at both levels.**
Release 1.2 is release 1.1 with a functional ECO on the slice, made on its routed database, that
gives a snoop accepted in its line's last write-back beat's cycle its first chunk after 9 cycles
instead of 11. Release 1.2.1 changes only the top ECO's frozen table, whose start is now release
1.1's routed top database: the layouts are release 1.2's. The whole ECO runs of both levels give
SIGNOFF PASS, with every goal met and the top's frozen check passing with no item changed, and
nothing is pending.
Release 1.1 (commit 2e6e3f5, tag `v1.1`) stays signed off and still rebuilds from the locked RTL.

## Targets and results

Figures of release 1.2 come from the whole sign-off runs of both ECO configurations in a clean
checkout of commit d339b0b (`make signoff`: slice 08:43 to 08:56, top 08:55 to 09:28 on 21
December), recorded in `runs/signoff.csv`, and from the project's own checks on the same layouts
(`make eco-checks`, 09:28 to 09:46, with the hand-off views). They hold for release 1.2.1, whose
layouts are the same: the top's whole run again, in a clean checkout of commit 624f088 on that build
with the new frozen start (13:03 to 13:27), gave SIGNOFF PASS with the same figures. Paths through
the SRAMs rest on their typical-only timing views, and SRAM power on their Liberty, so both are
estimates, as sign-off notes. Figures marked 1.1 are release 1.1's and hold for 1.2, since the ECO
leaves them as they were.

| target | limit | slice | top | source |
|---|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | >= 0 | +53.8 ps (1.1: +57.5) | +35.7 ps (as 1.1) | sign-off `slack`, every mode |
| hold at FF (8 ps uncertainty), every clock gate's check included | >= 0 | +5.0 ps (1.1: +5.6) | +12.6 ps (as 1.1) | sign-off `slack` |
| setup and hold flat across the hierarchy | >= 0 | -- | +29.2 ps / +13.1 ps (1.1: +31.3 / +13.2) | `make flat-timing`, every mode |
| `clk_en` at each slice's root gate | top side <= 250 ps | -- | 161.5 ps at most, gate check +463.9 ps | `make flat-timing` |
| snoop to response | <= 8 cycles | -- | 6 | bench `+test=latency` |
| snoop to first data beat | <= 10 cycles | -- | 9 | bench `+test=latency` |
| first chunk, snoop in its line's last beat's cycle (ECO goal) | <= 10 cycles | 9 | 9 | bench `last_beat_data_cycles`, every slice, clock running and stopped |
| snoop rate, full load | >= 97% | -- | 100% | bench `+test=workload` |
| data rate, full load | >= 97% | -- | 100% | bench `+test=workload` |
| cells (synthesized; limit is twice the estimate) | 46,000 / 26,000 | 25,416 (23,000 planned) | 13,712 own (13,000 planned) | sign-off `size` |
| cells added by the ECO (goal: the patch's 1,026 plus 20%) | <= 1,231 | 576 (268 copied in, 308 by repair), 8 removed, none moved or resized | none added, removed, moved or resized against release 1.1's routed top database | sign-off `frozen`, `goals` |
| placed cells, whole block | about 197,000 estimated | 30,833 each | 25,423 own, 272,087 in all | sign-off `placement`, `make cell-classes` |
| die area (frozen outline) | 12,494 / 145,536 um2 | 98.874 x 126.360 um | 451.44 x 322.38 um, 1.400 | sign-off `goals` |
| starting utilization after the scan swap | 54% | 54.44% (1.1) | -- | `make check-floorplan` |
| channels between slices | <= 12 um | -- | 11.718 um (spine 49.14 um) | top outline script |
| static IR drop at full load | 0.6% / 1.8% | 0.33% | 0.97%, fed at the 63 bumps | sign-off `ir` |
| full-load power | -- | 16.4 mW (10.9 in SRAMs) | 15.5 mW in the top's own cells, 146.5 mW with the slices (1.1: 145.6) | sign-off `power` |
| idle power, standard cells | <= 15% of full | -- | 5.0% of 59.4 mW | `make check-power` |
| quarter-load power, standard cells | <= 40% of full | -- | 37.3% (plan's aim 37%), at 25.00% snoops and data beats | `make check-power` |
| SLVT share | <= 35% | 12.0% (1.1: 10.7%) | 9.0% | `make check-gating` |
| flops behind clock gates, whole block | >= 92% | 100% (root gate) | 99.2% of the block's 68,360 flops | `make check-gating` |
| scan chains | <= 600 flops | 18 of 437-438 | 12 of 448, 156 in all | `make check-scan` (flush through every chain) |
| no unknown control output after reset | every output | pass | pass | `make check-reset` (patched RTL and final netlists) |
| MBIST on the final netlists | pass, fault caught | -- | pass in 655 cycles; a stuck bit is caught and named | `make check-mbist-netlist` |
| DRC, LVS, routing | clean | pass | pass (the slices' GDS merged) | sign-off `drc`, `lvs`, `routing` |
| line and branch coverage | >= 90% | 99.2% / 98.7% | 99.6% / 99.1% | sign-off `coverage` |
| mutants, all / control logic | >= 85% / >= 70% | 100% / 90% | 100% / 95% | sign-off `mutants` |

## Closed and open

The RTL was frozen at commit bec834e, and release 1.1's RTL is now locked. Release 1.2 changes
the slice by the patches under `eco/last_beat/`, which `make eco-sources` applies to a copy: the
match stage starts a line's read without waiting for the SRAM write of its last beat, and the line
buffer takes a row that is still at the write buffer's head from the SRAM's write data. The bench's
changes are a patch there too. The ECO (`make eco`) compares the routed release netlist with the
patched synthesis at every endpoint, by simulation and a SAT proof. It ties the one net of the
release that carried the removed read condition, which the proof shows fixes all 97 changed
control endpoints, copies in the 268 cells of the line word's multiplexers and their select,
removes the 8 cells left dead, places and repairs only new cells and the nets that touch them, and
routes the touched nets again; the top keeps its own layout and takes the new slice's GDS and
views (Snoop responder design plan, section Functional ECO; run record "Functional ECO for the
last-beat case").

Closed:
- The last-beat case: 9 cycles to the first chunk in every slice, clock running and stopped, on
  the RTL and on the final netlists (sign-off's `bench` and `gatesim`), with the response at 6.
  The interface (section Latency and throughput) states it, and a beat after the snoop as held.
- The slice's ECO: SIGNOFF PASS in its whole run from a clean checkout, every goal met (576 added
  cells against 1,231, setup +53.8 ps against 47.451 ps, 9 cycles against 10). Its frozen check
  holds ports, pins, pin order, outline, placement and clock tree of release 1.1 but for the 8
  listed cells, with no cell moved or resized; equivalence with the patched synthesis and the RTL
  check pass.
- The top's ECO: SIGNOFF PASS in its whole run, its level check included. Its frozen check
  compares the top with release 1.1's routed top database and finds no change in netlist,
  placement, base layers, pins, pin order, outline or clock tree. Sign-off's OpenROAD refuses the
  router's own database (its schema is newer), so `make eco-top-start` saves the DEF that the
  router wrote from it as the start; with the DEF itself as start, the check had stopped on a
  start equal to the final layout.
- The list of removed cells equals the old cones (`make eco-check-cones`, and its bad case), and
  the comparison's proof turns down the read condition's net tied the wrong way
  (`make eco-diff-bad`).
- Plan, review table with R16 to R21 and their tests, interface, integration notes and the
  pipeline model, which checks that every line read returns exactly the matched allocation's two
  beats (`make model`, under five minutes on a quiet machine). Its two counterexamples on broken
  copies run as bench cases.
- The project's own checks on the ECO layouts (`make eco-checks`): scan flush through all 156
  chains, four-state reset, flat timing with the ECO slice's netlist and parasitics, gating and
  SLVT shares, power of the three workloads, MBIST on the final netlists, placed cells by class.
- `make bench` builds with assertions and runs all thirteen runs in about two minutes: the test
  sequence, one generated file of 23 MB, is compiled without optimization (run record "Bench build
  with assertions").
- The survivor `read_behind_snoop` is no longer vacuous: the bench allocates a read on the edge of
  a held snoop's DirtyEvict GO, and the assertion's condition held 120 times in `directed`.
- Release 1.1 rebuilds from the locked RTL byte for byte (its slice and top DEFs in the clean run).

Open, and weaknesses:
- The top's frozen start is release 1.1's routed database as the open OpenROAD reads it from the
  router's DEF, not the router's `.odb` file itself, which sign-off cannot read.
- Place 6 of the slice's queue still survives as a control mutant: the read behind a held snoop
  now reaches it, but the snoop resolves RspIHitI on the next cycle with or without the read's
  entry, since the read has no GO yet (`doc/testbench.rst`, section Surviving mutants).
- The model's second counterexample reaches its hazard in the bench only with the slice's grants a
  cycle earlier than the model's trace, since the model takes the grant without the slice's input
  register; the bench case follows the slice.
- `make model` runs past five minutes on a loaded machine (5 min 13 s at a load of 11 to 18); its
  wider run with three snoops (`model/run.sh --wide`) is a separate option.
- The ECO's repair put one buffer on about every bit of the SRAM's write data, between the
  release's small drivers and the new multiplexers (258 of its 308 cells), and the slice's SLVT
  share rose from 10.7% to 12.0%, well under the limit of 35%.
- From release 1.1, and unchanged by the ECO: quarter-load power misses the plan's aim of 37% by
  0.3 points (37.3%), 544 slice flag flops have no clock gate, and the top's worst hold,
  +12.6 ps, is a scan link between two gate groups.
- A build folder made before `build/source_times.tsv` existed, or without `top.done`, gets the
  checkout's dates on its first use and redoes its stages once.

## Release 1.2.1

Release 1.2.1 is commit 9882c5d, tagged `v1.2.1`. It changes only the top ECO's frozen table, whose
start is now release 1.1's routed top database (`make eco-top-start`), and what follows from it:
the pending row and the byte comparison that stood in for the check are gone. Every layout is
release 1.2's. On the build of `make signoff` at commit d339b0b, in a clean checkout:
- the top's whole run with `--record` (commit 624f088, 13:03 to 13:27 on 21 December) gave
  SIGNOFF PASS, 30 checks passed, `frozen` 7 of 7 items with no change, and a record equal to
  release 1.2's;
- `make release` on commit 9882c5d gave SIGNOFF PASS for `snoop_slice_eco` (13:29 to 13:45, 30
  checks passed, the record among them) and for `snoop_responder_eco` (13:45 to 14:12, 31 checks
  passed, the record 36 of 36). The project's own checks ran in the same build during that top
  run and wrote its patched sources and synthesis again, with the same content, so the top's
  release run was repeated alone (14:16 to 14:45): SIGNOFF PASS, 31 checks passed, the record 36
  of 36. Excerpts are in `runs/signoff/`.
- `make eco-checks` without the byte comparison, at commit be96551 in the same build (14:47 to
  14:49, reusing the power runs and other results that were up to date), passed with the figures
  of the table (flat +29.2 / +13.1 ps, quarter 37.3%, idle 5.0%, SLVT 12.0% and 9.0%, 99.17% gated,
  156 chains, reset, MBIST and its stuck bit, cones, bad tie).

CI (`.ci/run` on a clean clone with an empty `HOME`) gave 12 passed, 0 failed, on 9882c5d in 24
minutes (13:29 to 13:53), on be96551, with the source dates, in 22 minutes (14:47 to 15:10), and
on 48eae04, with the top's stamp, in 26 minutes (15:15 to 15:41); later commits change only text.

## Release 1.2

Release 1.2 is commit 5737d70, tagged `v1.2`. `make signoff` ran in a clean checkout of commit
d339b0b with a fresh `build/`: it rebuilt release 1.1's layouts, ran the ECO and the whole sign-off
of both ECO levels with `--record`, wrote the hand-off views from the ECO layouts and ran the
project's own checks on them. Sign-off's release runs on that build, which allow nothing open,
gave SIGNOFF PASS for `snoop_slice_eco` (09:47 to 10:03, 30 checks passed, the record among them)
and SIGNOFF FAIL for `snoop_responder_eco` (10:03 to 10:35, 30 checks passed, failed only `frozen`,
its 'tool:' item); the figures agreed with the record in both. Excerpts are in `runs/signoff/`.
An earlier candidate, commit c26f31d with the first ECO layout (1,615 added cells), failed its
release runs on the cell goal and is superseded. CI (`.ci/run` on a clean clone of 5737d70 with an
empty `HOME`) gave 12 passed, 0 failed, in 26 minutes beside the release runs.

Release 1.1 is commit 2e6e3f5, tagged `v1.1`, signed off at both levels; `make release-1.1` runs
its release checks. Release 1.0 was commit aee2b93, tagged `v1.0`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of both levels as release 1.1 locked it, one module per file; `sim/` the SRAM simulation models |
| `eco/` | the functional ECO's RTL and bench patches (`eco/last_beat/`) and their make rules |
| `tb/` | the self-checking top-level testbench and its reference model |
| `model/` | the two protocol models (message level and slice pipeline) |
| `constraints/` | SDC by level and mode (func, shift, mbist) |
| `flow/` | the layout flow's settings and hook scripts for both levels |
| `tools/` | everything that names the team's tools, with their versions (`tools/README.rst`) |
| `scripts/` | the project's own checks (scan flush, four-state reset, gating and SLVT shares, power ratios, flat timing, floorplan) |
| `signoff/` | sign-off configurations and the specification's limits (no item is pending) |
| `doc/` | the plan, the interface specification, the review table, the models, integration notes |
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
| `make slice`, `make top` | each level from netlist to GDS; the slice also writes the views the top reads |
| `make model` | both protocol models (outside CI, about 4 minutes) |
| `make checks` | the project's own checks on release 1.1's layouts, power runs and flat timing included |
| `make views` | the hand-off views of both levels under `build/views/`: GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF and SDC per mode |
| `make eco-sources` | release 1.1's RTL, bench and models with the ECO's patches, under `build/eco/last_beat/src` |
| `make eco` | the ECO on release 1.1's routed slice, its views, and the top's GDS with the new slice |
| `make eco-checks` | the project's own checks on the ECO layouts, with the ECO's cone and frozen-list checks and the comparison's bad tie (`make eco-diff-bad`) |
| `make eco-top-start` | the start database of the top ECO's frozen table, from release 1.1's routed top |
| `make signoff` | release 1.1's layouts, the ECO, the whole sign-off of both ECO levels with `--record`, the hand-off views from the ECO layouts, then `make eco-checks` |
| `make release` | sign-off's release runs of both ECO levels, which compare their figures with `runs/signoff.csv`; `make release-1.1` runs release 1.1's |

`build/` holds every result; nothing in it is committed. At its top level, make gives each tracked
source whose content `build/source_times.tsv` has seen the date it was first seen with
(`scripts/source_times.py`), so a checkout laid anew on a build folder redoes only the stages whose
inputs' content changed. The top's stages always start afresh from its netlist, so `make top` runs
them only when `build/snoop_responder/pnr/top.done` is older than one of its inputs, taken wide
(every flow, layout and check script). The hand-off views are written anew on every call.
