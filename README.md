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
checkout, and every check of the project's own passes, quarter-load power at 38.3% of full load
against 40% among them. Release 1.0 passed sign-off's release runs of both levels.

## Targets and results

Figures come from the whole sign-off runs of the slice and the top in a clean checkout of commit
effe842 (`make signoff`: slice 18:43 to 18:59, top 18:59 to 19:31, checks after them), recorded in `runs/signoff.csv`, and from the project's own checks on
the same layouts (`make signoff`, which runs them after the whole runs). Paths through the SRAMs
rest on their typical-only timing views, and SRAM power on their Liberty, so both are estimates,
as sign-off notes.

| target | limit | slice | top | source |
|---|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | >= 0 | +57.5 ps | +30.0 ps | sign-off `slack`, every mode |
| hold at FF (8 ps uncertainty), every clock gate's check included | >= 0 | +5.6 ps | +5.6 ps | sign-off `slack` |
| setup and hold flat across the hierarchy | >= 0 | -- | +31.0 ps / +6.5 ps | `make flat-timing`, every mode |
| `clk_en` at each slice's root gate | top side <= 250 ps | -- | 171.2 ps at most, gate check +467.2 ps | `make flat-timing` |
| snoop to response | <= 8 cycles | -- | 6 | bench `+test=latency` |
| snoop to first data beat | <= 10 cycles | -- | 9 | bench `+test=latency` |
| snoop rate, full load | >= 97% | -- | 100% | bench `+test=workload` |
| data rate, full load | >= 97% | -- | 100% | bench `+test=workload` |
| cells (synthesized; limit is twice the estimate) | 46,000 / 26,000 | 25,172 (23,000 planned) | 13,712 own (13,000 planned) | sign-off `size` |
| placed cells, whole block | about 197,000 estimated | 30,265 each | 25,693 own, 267,829 in all | sign-off `placement`, `make cell-classes` |
| die area (frozen outline) | 12,494 / 145,536 um2 | 98.874 x 126.360 um | 451.44 x 322.38 um, 1.400 | sign-off `goals` |
| starting utilization after the scan swap | 54% | 54.44% | -- | `make check-floorplan` |
| channels between slices | <= 12 um | -- | 11.718 um (spine 49.14 um) | top outline script |
| static IR drop at full load | 0.6% / 1.8% | 0.33% | 0.96%, fed at the 63 bumps | sign-off `ir` |
| full-load power | -- | 16.3 mW (10.9 in SRAMs) | 16.0 mW in the top's own cells, 146.2 mW with the slices | sign-off `power` |
| idle power, standard cells | <= 15% of full | -- | 5.1% of 59.0 mW | `make check-power` |
| quarter-load power, standard cells | <= 40% of full | -- | 38.3% (plan's aim 37%) | `make check-power` |
| SLVT share | <= 35% | 10.7% | 17.6% | `make check-gating` |
| flops behind clock gates, whole block | >= 92% | 100% (root gate) | 99.2% of the block's 68,360 flops | `make check-gating` |
| scan chains | <= 600 flops | 18 of 437-438 | 12 of up to 448, 156 in all | `make check-scan` (flush through every chain) |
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

Closed:
- Specification (`doc/interface.rst`), plan, review table with every finding (R13 to R15 for the
  power change), integration notes (`doc/integration.rst`), power report (`doc/power.rst`), and
  the two protocol models, which pass (`make model`, about 4 minutes).
- RTL of both levels and the testbench with its reference model, coverage and mutants. The wake
  run sends every message to every stopped slice with `CTRL` at its reset value.
- Both levels routed to GDS, with every check of both whole sign-off runs passing.
- Power: quarter load 38.3% and idle 5.1% of full load in standard cells (run record "Power of the
  three workloads", with the tables by unit before and after).
- Flat timing across the hierarchy in every mode at SS and FF, with each slice copy's parasitics
  and each copy's `clk_en` gating check.
- The project's own checks: scan flush through all 156 chains, four-state reset run, clock-gating
  and SLVT shares, floorplan and scan targets, the placement's supply check, power ratios, MBIST
  on the final netlists, the bumps' feed points and the placed cells by class. Each check was
  seen to fail on its bad case (`make checks-bad`, and the memory test's bad case in `make checks`).
- Hand-off views of both levels (`make views`).

Open, and weaknesses:
- Quarter-load power meets its limit but misses the plan's aim of 37% by 1.3 points. Merged gates
  in the slice as well reached about 37.5% in a trial, but took the slice's starting utilization
  at its frozen outline to 52.3%, out of tolerance, so they need the plan's review of the outline.
- The SLVT share rose with the new layouts, from 8.2% to 10.7% in the slice and from 14.3% to
  17.6% at the top. Both are well under the limit of 35%, but not at or below their earlier
  figures, which the power change had aimed to keep.
- 544 slice flops (the table's and the queue's entry flags, each bit with an enable of its own)
  still have no clock gate and run whenever the slice's root gate is open (0.29 mW a slice at
  quarter load, run record "Power of the three workloads").
- Four surviving control mutants (two in each level) are listed in `doc/testbench.rst` with the
  reason no test kills them. Sequential proofs from reset, 15 minutes each, settled none of them
  (run record "Sequential proofs of the surviving mutants"), so they stay listed as weaknesses.
- A snoop accepted in the same cycle as its line's last write-back beat gets its first chunk after
  11 cycles, with the slice's clock running or stopped, because the beat's SRAM write goes first.
  The requirements state the latency limits without contention, and we read this case as
  contention, but the interface does not settle it (`doc/testbench.rst`, section Wake-ups).
- The top's scan chains are stitched by location only, and its worst hold is a scan link between
  two gates of 32 flops, +5.6 ps (run record "Closure after the power change").
- The interface gives the scan ports 2 ns in shift, while the constraints give them 500 ps in every
  mode (`doc/integration.rst`).

## Release 1.0

Release 1.0 is commit aee2b93, tagged `v1.0`. Sign-off's release runs (`make release`) of both
levels ran on it, on the build that `make signoff` had made in a clean checkout of commit effe842
(the release commit adds only the record): SIGNOFF PASS for `snoop_slice` (19:33 to 19:50, 29
checks passed) and for `snoop_responder` (19:50 to 20:27, 30 checks passed, the slice's level among
them). Excerpts are in `runs/signoff/`. The hand-off views come from `make views` on the same
build (see `doc/integration.rst`), and nothing is pending in `signoff/pending`.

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
