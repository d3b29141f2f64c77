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

**Status: not signed off.** Both levels are routed to GDS and pass their whole sign-off runs
(SIGNOFF PASS at both levels), but one target that the project's own checks measure is missed:
quarter-load power is 47.9% of full load against 40% (see below and `signoff/pending`).

## Targets and results

Figures come from the whole sign-off runs of the slice (13:27 to 13:49, layout of commit 04d6cc1)
and of the top (14:08 to 14:41, commit a05727f, the same RTL and slice), recorded in
`runs/signoff.csv`, and from the project's own checks on those layouts (14:09 to 14:20). Paths
through the SRAMs rest on their typical-only timing views and are estimates, as sign-off notes.

| target | limit | slice | top | source |
|---|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | >= 0 | +55.0 ps | +51.0 ps | sign-off `slack`, every mode |
| hold at FF (8 ps uncertainty) | >= 0 | +10.6 ps | +7.5 ps | sign-off `slack` |
| setup and hold flat across the hierarchy | >= 0 | -- | +40.3 ps / +5.1 ps | `make flat-timing`, every mode |
| `clk_en` at each slice's root gate | top side <= 250 ps | -- | 195.6 ps at most, gate check +416.9 ps | `make flat-timing` |
| snoop to response | <= 8 cycles | -- | 6 | bench `+test=latency` |
| snoop to first data beat | <= 10 cycles | -- | 9 | bench `+test=latency` |
| snoop rate, full load | >= 97% | -- | 100% | bench `+test=workload` |
| data rate, full load | >= 97% | -- | 100% | bench `+test=workload` |
| cells (synthesized; limit is twice the estimate) | 46,000 / 26,000 | 24,806 (23,000 planned) | 14,242 own (13,000 planned) | sign-off `size` |
| placed cells, with tree and repair | -- | 30,475 | 27,059 own | flow's final report |
| outline | top about 1.4:1 | 98.874 x 126.360 um | 451.44 x 322.38 um, 1.400 | floorplan scripts |
| starting utilization after the scan swap | 54% | 54.0% | -- | `make check-floorplan` |
| channels between slices | <= 12 um | -- | 11.718 um (spine 49.14 um) | top outline script |
| static IR drop at full load | 0.6% / 1.8% | 0.33% | 0.63% | sign-off `ir` |
| full-load power | -- | 17.5 mW (10.9 in SRAMs) | 18.4 mW in the top's own cells, 158.2 mW with the slices | sign-off `power` |
| idle power, standard cells | <= 15% of full | -- | 8.3% of 71.0 mW | `make check-power` |
| quarter-load power, standard cells | <= 40% of full | -- | **47.9%** (open) | `make check-power` |
| SLVT share | <= 35% | 8.2% | 14.3% | `make check-gating` |
| flops behind clock gates, whole block | >= 92% | 100% (root gate) | 99.2% of the block's 68,360 flops | `make check-gating` |
| scan chains | <= 600 flops | 18 of 437-438 | 12 of 448, 156 in all | `make check-scan` (flush through every chain) |
| no unknown control output after reset | every output | pass | pass | `make check-reset` (RTL and final netlists) |
| DRC, LVS, routing | clean | pass | pass (the slices' GDS merged) | sign-off `drc`, `lvs`, `routing` |
| line and branch coverage | >= 90% | 99.2% / 98.7% | 99.6% / 99.1% | sign-off `coverage` |
| mutants, all / control logic | >= 85% / >= 70% | 100% / 90% | 100% / 95% | sign-off `mutants` |

## Closed and open

The RTL was frozen at commit bec834e with the outlines above (slice 98.874 x 126.360 um, top
451.44 x 322.38 um). One change followed, with its report line: the data merge's pending counts
are picked by the grant at the end (commit 46446a5), because sign-off's slack check had
`d2h_data_ready` to `pending_count` at -31.7 ps. It changes no behavior and the equivalence
check proves the netlists against it. A later RTL change needs a reason from a report, a review
or a failing test.

Closed:
- Specification (`doc/interface.rst`), plan, review table, integration notes, and the two
  protocol models, which pass (`make model`, about 4 minutes).
- RTL of both levels, the testbench with its reference model (15 of 15 items at both levels, also
  on the synthesized and final netlists from random starts), coverage and mutants.
- Both levels routed to GDS with their views, and both pass their whole sign-off runs (excerpts
  in `runs/signoff/`). The top's DRC markers of rule M4.W.3 came from the slice's power grid over
  its request SRAM and are gone (run record "Rule M4.W.3 and the top's timing after the grid
  change"). Sign-off's DRC checks sampled windows (36 of 130 at the slice, 304 of 1,518 at the
  top); the slice also passed two other draws (`--seed 2` and `3`, 13:14) and the top one
  (`--seed 2`, 15:03 to 15:28).
- Flat timing across the hierarchy in every mode at SS and FF, with each slice copy's parasitics
  and each copy's `clk_en` gating check.
- The project's own checks: scan flush through all 156 chains, four-state reset run, clock-gating
  and SLVT shares, floorplan and scan targets, the placement's supply check and the idle power
  ratio; each check was seen to fail on its bad case (`make checks-bad`).

Open (also in `signoff/pending`):
- Quarter-load power: 47.9% of full load against 40%. Each slice's root gate stays open in 54%
  of quarter-load cycles, and the clock trees below the root gates and the top's own tree do not
  scale with the load. The cures (gating a slice's tree in parts, fewer and closer fine-grained
  gates) change the plan and need its review; the run record "Power of the three workloads" has
  the figures.

The design is not signed off.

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
| `make signoff` | both levels to GDS, the whole sign-off of the slice and then the top, then `make checks` |

`build/` holds every result; nothing in it is committed.
