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

**Status: release 1.2, open on one goal.** Release 1.2 is release 1.1 with a functional ECO on the
slice, made on its routed database, that gives a snoop accepted in its line's last write-back
beat's cycle its first chunk after 9 cycles instead of 11. Both ECO levels pass every check of
their whole sign-off runs from a clean checkout but three items on the pending list
(`signoff/pending`): the slice's goal of at most 1,231 added cells, missed at 1,615, and two items
of the top that follow from it or that sign-off cannot judge, so both runs end SIGNOFF OPEN and
release 1.2 is not signed off.
Release 1.1 (commit 2e6e3f5, tag `v1.1`) stays signed off and still rebuilds from the locked RTL.

## Targets and results

Figures of release 1.2 come from the whole sign-off runs of both ECO configurations in a clean
checkout of commit cc2c5b4 (`make signoff`: slice about 05:32 to 05:52, top about 05:52 to 06:19 on 21 December), recorded in
`runs/signoff.csv`, and from the project's own checks on the same layouts (`make eco-checks`,
06:19 to 06:33, with the hand-off views). Paths through the SRAMs rest on their typical-only timing views, and SRAM power on
their Liberty, so both are estimates, as sign-off notes. Figures marked 1.1 are release 1.1's and
hold for 1.2, since the ECO leaves them as they were.

| target | limit | slice | top | source |
|---|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | >= 0 | +51.2 ps (1.1: +57.5) | +35.7 ps (as 1.1) | sign-off `slack`, every mode |
| hold at FF (8 ps uncertainty), every clock gate's check included | >= 0 | +5.7 ps | +12.6 ps (as 1.1) | sign-off `slack` |
| setup and hold flat across the hierarchy | >= 0 | -- | +28.3 ps / +13.2 ps (1.1: +31.3 / +13.2) | `make flat-timing`, every mode |
| `clk_en` at each slice's root gate | top side <= 250 ps | -- | 161.3 ps at most, gate check +463.9 ps | `make flat-timing` |
| snoop to response | <= 8 cycles | -- | 6 | bench `+test=latency` |
| snoop to first data beat | <= 10 cycles | -- | 9 | bench `+test=latency` |
| first chunk, snoop in its line's last beat's cycle (ECO goal) | <= 10 cycles | 9 | 9 | bench `last_beat_data_cycles`, every slice, clock running and stopped |
| snoop rate, full load | >= 97% | -- | 100% | bench `+test=workload` |
| data rate, full load | >= 97% | -- | 100% | bench `+test=workload` |
| cells (synthesized; limit is twice the estimate) | 46,000 / 26,000 | 25,416 (23,000 planned) | 13,712 own (13,000 planned) | sign-off `size` |
| cells added by the ECO (goal: patch's 1,026 plus 20%) | <= 1,231 | 1,615, 215 removed, none moved | -- | sign-off `frozen`, `goals` (open) |
| placed cells, whole block | about 197,000 estimated | 31,665 each | 25,423 own, 278,743 in all | sign-off `placement`, `make cell-classes` |
| die area (frozen outline) | 12,494 / 145,536 um2 | 98.874 x 126.360 um | 451.44 x 322.38 um, 1.400 | sign-off `goals` |
| starting utilization after the scan swap | 54% | 54.44% (1.1) | -- | `make check-floorplan` |
| channels between slices | <= 12 um | -- | 11.718 um (spine 49.14 um) | top outline script |
| static IR drop at full load | 0.6% / 1.8% | 0.33% | 0.97%, fed at the 63 bumps | sign-off `ir` |
| full-load power | -- | 16.4 mW (10.9 in SRAMs) | 15.5 mW in the top's own cells, 146.6 mW with the slices (1.1: 145.6) | sign-off `power` |
| idle power, standard cells | <= 15% of full | -- | 5.1% of 59.4 mW | `make check-power` |
| quarter-load power, standard cells | <= 40% of full | -- | 37.4% (plan's aim 37%), at 25.00% snoops and data beats | `make check-power` |
| SLVT share | <= 35% | 12.7% (1.1: 10.7%) | 9.0% | `make check-gating` |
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
patched synthesis at every endpoint, by simulation and a SAT proof, copies 1,026 cells in, removes
the 215 cells of the old cones, places and repairs only new cells and nets, and routes the touched
nets again; the top keeps its own layout and takes the new slice's GDS and views (Snoop responder
design plan, section Functional ECO; run record "Functional ECO for the last-beat case").

Closed:
- The last-beat case: 9 cycles to the first chunk in every slice, clock running and stopped, on
  the RTL and on the final netlists (sign-off's `bench` and `gatesim`), with the response at 6.
  The interface (section Latency and throughput) states it, and a beat after the snoop as held.
- Plan, review table with R16 to R21 and their tests, interface, integration notes and the
  pipeline model, which checks that every line read returns exactly the matched allocation's two
  beats (`make model`, under five minutes on a quiet machine). Its two counterexamples on broken
  copies run as bench cases.
- Both ECO levels: every check of both whole sign-off runs passes but the items on the pending
  list, among them the frozen check of the slice (ports, pins, pin order, outline, placement and
  clock tree of release 1.1 but for the 215 listed cells), equivalence with the patched
  synthesis and the RTL check, and the slice's setup slack goal (+51.2 ps against 47.5 ps).
- The list of removed cells equals the old cones (`make eco-check-cones`, and its bad case).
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
- The slice's ECO adds 1,615 cells against its goal of 1,231. Repair buffered about 520 released
  nets that now also feed the new cones to bring them to 50 ps, and every other way of repair tried
  either added more or missed the setup goal (run record "Functional ECO for the last-beat case").
  It stands in `signoff/pending`, so the slice's ECO run is open, and with it the top's `levels`.
- Sign-off's frozen check of the top stops on a start equal to the final layout, since the ECO
  leaves the top's DEF unchanged; `make eco-top-unchanged` compares the top's DEF and netlist with
  release 1.1's in its place (pending row with 'tool:').
- Place 6 of the slice's queue still survives as a control mutant: the read behind a held snoop
  now reaches it, but the snoop resolves RspIHitI on the next cycle with or without the read's
  entry, since the read has no GO yet (`doc/testbench.rst`, section Surviving mutants).
- The model's second counterexample reaches its hazard in the bench only with the slice's grants a
  cycle earlier than the model's trace, since the model takes the grant without the slice's input
  register; the bench case follows the slice.
- `make model` runs past five minutes on a loaded machine (5 min 13 s at a load of 11 to 18); its
  wider run with three snoops (`model/run.sh --wide`) is a separate option.
- The slice's SLVT share rose from 10.7% to 12.7% with the ECO's repair, which swapped new cells'
  thresholds to reach 50 ps, well under the limit of 35%.
- From release 1.1, and unchanged by the ECO: quarter-load power misses the plan's aim of 37% by
  0.4 points (37.4%), 544 slice flag flops have no clock gate, and the top's worst hold, +12.6 ps,
  is a scan link between two gate groups.

## Release 1.2

Release 1.2 is commit c26f31d, tagged `v1.2`. `make signoff` ran in a clean checkout of
commit cc2c5b4 with a fresh `build/`: it rebuilt release 1.1's layouts, ran the ECO and the whole
sign-off of both ECO levels with `--record`, wrote the hand-off views from the ECO layouts and ran
the project's own checks on them. Sign-off's release runs on that build, which allow nothing open, gave SIGNOFF FAIL
for `snoop_slice_eco` (06:39 to 06:47, 29 checks passed, failed only `goals`, the open cell goal)
and for `snoop_responder_eco` (07:10 to 07:34, 29 checks passed, failed only `frozen` and
`levels`, its two open items); the figures agreed with the record in both.
Excerpts are in `runs/signoff/`.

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
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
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
| `make eco-checks` | the project's own checks on the ECO layouts, with the ECO's cone, frozen-list and top checks |
| `make signoff` | release 1.1's layouts, the ECO, the whole sign-off of both ECO levels with `--record`, the hand-off views from the ECO layouts, then `make eco-checks` |
| `make release` | sign-off's release runs of both ECO levels, which compare their figures with `runs/signoff.csv`; `make release-1.1` runs release 1.1's |

`build/` holds every result; nothing in it is committed.
