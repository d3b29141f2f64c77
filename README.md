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

**Status: signed off.** Both levels give SIGNOFF PASS in their whole sign-off runs from a clean
checkout, and every check of the project's own passes, quarter-load power at 37.4% of full load
against 40% among them. Release 1.1 (commit 2e6e3f5, tag `v1.1`) passed sign-off's release runs of both levels.

## Targets and results

Figures come from the whole sign-off runs of the slice and the top in a clean checkout of commit
b4adc1b (`make signoff`: slice 23:35 to 23:48, top 23:48 to 00:14, 20 to 21 December), recorded
in `runs/signoff.csv`, and from the project's own checks on the same layouts (`make -j 4 checks`,
00:23 to 00:50; four power runs that an outside stop had cut were made again at 00:32 to 00:48). Paths through the SRAMs
rest on their typical-only timing views, and SRAM power on their Liberty, so both are estimates,
as sign-off notes.

| target | limit | slice | top | source |
|---|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | >= 0 | +57.5 ps | +35.7 ps | sign-off `slack`, every mode |
| hold at FF (8 ps uncertainty), every clock gate's check included | >= 0 | +5.6 ps | +12.6 ps | sign-off `slack` |
| setup and hold flat across the hierarchy | >= 0 | -- | +31.3 ps / +13.2 ps | `make flat-timing`, every mode |
| `clk_en` at each slice's root gate | top side <= 250 ps | -- | 163.8 ps at most, gate check +469.9 ps | `make flat-timing` |
| snoop to response | <= 8 cycles | -- | 6 | bench `+test=latency` |
| snoop to first data beat | <= 10 cycles | -- | 9 | bench `+test=latency` |
| snoop rate, full load | >= 97% | -- | 100% | bench `+test=workload` |
| data rate, full load | >= 97% | -- | 100% | bench `+test=workload` |
| cells (synthesized; limit is twice the estimate) | 46,000 / 26,000 | 25,172 (23,000 planned) | 13,712 own (13,000 planned) | sign-off `size` |
| placed cells, whole block | about 197,000 estimated | 30,265 each | 25,423 own, 267,559 in all | sign-off `placement`, `make cell-classes` |
| die area (frozen outline) | 12,494 / 145,536 um2 | 98.874 x 126.360 um | 451.44 x 322.38 um, 1.400 | sign-off `goals` |
| starting utilization after the scan swap | 54% | 54.44% | -- | `make check-floorplan` |
| channels between slices | <= 12 um | -- | 11.718 um (spine 49.14 um) | top outline script |
| static IR drop at full load | 0.6% / 1.8% | 0.33% | 0.96%, fed at the 63 bumps | sign-off `ir` |
| full-load power | -- | 16.3 mW (10.9 in SRAMs) | 15.4 mW in the top's own cells, 145.6 mW with the slices | sign-off `power` |
| idle power, standard cells | <= 15% of full | -- | 5.0% of 58.4 mW | `make check-power` |
| quarter-load power, standard cells | <= 40% of full | -- | 37.4% (plan's aim 37%), at 25.00% snoops and data beats | `make check-power` |
| SLVT share | <= 35% | 10.7% | 9.0% | `make check-gating` |
| flops behind clock gates, whole block | >= 92% | 100% (root gate) | 99.2% of the block's 68,360 flops | `make check-gating` |
| scan chains | <= 600 flops | 18 of 437-438 | 12 of 448, stitched by gate, 156 in all | `make check-scan` (flush through every chain) |
| no unknown control output after reset | every output | pass | pass | `make check-reset` (RTL and final netlists) |
| MBIST on the final netlists | pass, fault caught | -- | pass in 655 cycles; a stuck bit is caught and named | `make check-mbist-netlist` |
| DRC, LVS, routing | clean | pass | pass (the slices' GDS merged) | sign-off `drc`, `lvs`, `routing` |
| line and branch coverage | >= 90% | 99.2% / 98.7% | 99.6% / 99.1% | sign-off `coverage` |
| mutants, all / control logic | >= 85% / >= 70% | 100% / 90% | 100% / 95% | sign-off `mutants` |

## Closed and open

The RTL was frozen at commit bec834e with the outlines above. Two changes followed, each with its
reason. The data merge's pending counts are picked by the grant at the end (commit 46446a5),
because sign-off's slack check had `d2h_data_ready` to `pending_count` at -31.7 ps. The power
change (commit 3149c7c) follows the plan's section on clock gating below the root and the power
runs' diagnosis: `HYSTERESIS` resets to 0 and extends only a slice's own activity, and payload
registers load only with their valid. With it, the top's synthesis is timed by the slice's view,
the top's gates hold up to 32 flops, and the slice's chains are stitched again after the tree.
For release 1.1 the top's chains are stitched again by gate as well, the quarter-load run sends
exactly the workload's 25% of snoops and data beats, and the survivors' arguments are assertions
at the ends of three slice modules (commit 33b8993, which changes no logic).

Closed:
- Specification (`doc/interface.rst`), plan, review table with every finding (R13 to R15 for the
  power change), integration notes (`doc/integration.rst`), power report (`doc/power.rst`), and
  the two protocol models, which pass (`make model`, about 4 minutes).
- RTL of both levels and the testbench with its reference model, coverage and mutants. The wake
  run sends every message to every stopped slice with `CTRL` at its reset value.
- Both levels routed to GDS, with every check of both whole sign-off runs passing.
- Power: quarter load 37.4% and idle 5.0% of full load in standard cells, with the quarter window
  at exactly 25% snoops and data beats (run records "Power of the three workloads" and "Quarter
  load at its definition", with the tables by unit before and after).
- The interface states the 11 cycles of a snoop in its line's last write-back beat's cycle (9 with
  the beat a cycle ahead), which the wake run checks exactly with the clock running and stopped,
  and one budget of 500 ps for the test ports in every mode, which the constraints, the views and
  the integration notes use.
- The top's scan chains are stitched by gate after the tree: hold buffers 3,262 to 2,504, hold
  +5.6 to +12.6 ps (run record "Top scan chains stitched by gate").
- Three of the four surviving mutants are closed: the assertion of each argument holds in the
  thirteen simulator runs of the bench and in sign-off's netlist runs of the top, and was proved
  under the controller's rules (run record "Sequential proofs of the
  surviving mutants").
- Flat timing across the hierarchy in every mode at SS and FF, with each slice copy's parasitics
  and each copy's `clk_en` gating check.
- The project's own checks: scan flush through all 156 chains, four-state reset run, clock-gating
  and SLVT shares, floorplan and scan targets, the placement's supply check, power ratios, MBIST
  on the final netlists, the bumps' feed points and the placed cells by class. Each check was
  seen to fail on its bad case (`make checks-bad`, and the memory test's bad case in `make checks`).
- Hand-off views of both levels (`make views`).

Open, and weaknesses:
- Quarter-load power meets its limit and now misses the plan's aim of 37% by 0.4 points (37.4%).
  Merged gates in the slice as well would cut it further, but they take the slice's starting
  utilization at its frozen outline out of tolerance, so they need the plan's review of the
  outline.
- The slice's SLVT share rose with the power change, from 8.2% to 10.7%, well under the limit of
  35% but not back at its earlier figure. The top's fell to 9.0% with its chains stitched by gate.
- 544 slice flops (the table's and the queue's entry flags, each bit with an enable of its own)
  still have no clock gate and run whenever the slice's root gate is open (run record "Power of
  the three workloads").
- One surviving control mutant, place 6 of the slice's queue, stays open: the assertion of its
  argument (`read_behind_snoop`) holds in every bench run, but only vacuously, since the bench
  never allocates a read for the line of a queued snoop, and its proof under the controller's
  rules was not decided in 15 minutes (`doc/testbench.rst`, section Surviving mutants).
- A snoop accepted in the same cycle as its line's last write-back beat gets its first chunk after
  11 cycles, against a limit of 10 that is stated without contention. The interface gives the
  figure and its cause (section Latency and throughput), and we read the case as contention for
  the write buffer's port, so the limit does not apply to it.
- The top's worst hold, +12.6 ps at FF in every mode, is a scan link that still joins two gate
  groups (run record "Top scan chains stitched by gate").
- `make bench` now builds the bench in Verilator with assertions enabled, but that build's compile
  did not finish in two attempts (about an hour under load, then 45 minutes on an idle machine,
  both spent on one generated file) and was stopped, so it has not run to the end in this form. Sign-off's bench check builds without assertions. The assertions were checked by the
  simulator's runs and by sign-off's netlist runs of the top, whose Verilator build enables them.

## Release 1.1

Release 1.1 is commit 2e6e3f5, tagged `v1.1`. `make signoff` ran in a clean checkout of commit
b4adc1b with a fresh `build/`, rebuilt both layouts and gave SIGNOFF PASS in the whole runs of both
levels. The release commit adds only their record. Sign-off's release runs (`make release`) ran
on it, on that build: SIGNOFF PASS for `snoop_slice` (00:53 to 01:12, 29 checks passed) and for
`snoop_responder` (01:12 to 01:43, 30 checks passed, the slice's level among them).
Excerpts are in `runs/signoff/`. The hand-off views come from the same `make signoff` (see
`doc/integration.rst`), and nothing is pending in `signoff/pending`. Against release 1.0 the top
was laid out again with its scan chains stitched by gate, the slice's layout is the same, the
quarter-load run is regular, and three slice modules carry the survivors' assertions, which
change no logic.

Release 1.0 was commit aee2b93, tagged `v1.0`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file; `sim/` the SRAM simulation models |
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
the project's sign-off. `make model` also needs the `rumur` package, which it installs.

| command | what it does |
|---|---|
| `make ci` | the test command: CI runs it through `.ci/run` |
| `make synth-slice`, `make synth-top` | synthesis of each level |
| `make slice`, `make top` | each level from netlist to GDS; the slice also writes the views the top reads |
| `make model` | both protocol models (outside CI, about 4 minutes) |
| `make checks` | the project's own checks on the final layouts, power runs and flat timing included |
| `make views` | the hand-off views of both levels under `build/views/`: GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF and SDC per mode |
| `make signoff` | both levels to GDS, the whole sign-off of the slice and then the top with `--record`, the views, then `make checks` |
| `make release` | sign-off's release runs of both levels, which compare their figures with `runs/signoff.csv` |

`build/` holds every result; nothing in it is committed.
