# Snoop responder: build, checks and sign-off from a clean checkout
SHELL := /bin/bash
.DEFAULT_GOAL := all

export FLOW_HOME ?= /opt/orfs/flow
SIGNOFF ?= signoff

# Sources whose content the build folder has seen get back the dates it saw them with, so that a
# checkout laid anew redoes only the stages whose inputs' content changed (scripts/source_times.py)
ifeq ($(MAKELEVEL),0)
SOURCE_TIMES := $(shell python3 -B scripts/source_times.py build/source_times.tsv 2>&1)
ifneq ($(.SHELLSTATUS),0)
$(error $(SOURCE_TIMES))
endif
endif

# Tool rules: synthesis, layout, equivalence
include tools/synth.mk
include tools/pnr.mk
include tools/pnr_top.mk
include tools/flat_timing.mk
include scripts/boundary.mk
include tools/sim.mk
include tests/bench.mk
include scripts/checks.mk
include tools/views.mk
include scripts/mbist_netlist.mk
include scripts/power_groups.mk
include scripts/hold_groups.mk
include scripts/power_reconcile.mk
include eco/eco.mk
include tools/eco.mk
include tests/bench_bad.mk
-include model/model.mk

.PHONY: all slice top pictures bench early check-floorplan ci ci-steps ci-lock ci-slice ci-top \
	release signoff-slice signoff-top signoff-eco-slice signoff-eco-top signoff

all: slice top

# The slice from netlist to GDS and the views that the top reads
slice: synth-slice
	$(MAKE) final-slice
	$(MAKE) views-slice

# The top, stage by stage, on the slice's views. Its stages start afresh from the netlist, so a
# stamp written after the last one keeps a call whose inputs are unchanged from running them all
# again; the inputs are taken wide: every flow, layout and check script, not only the top's
TOP_STAMP := build/snoop_responder/pnr/top.done
TOP_INPUTS = $(TOP_NETLIST) $(wildcard constraints/snoop_responder*.sdc) \
	$(addprefix $(TOP_SLICE_VIEWS)/,snoop_slice_ss.lib snoop_slice_tt.lib snoop_slice_ff.lib snoop_slice.lef) \
	$(TOP_SLICE_GDS) $(wildcard flow/snoop_responder/* flow/scripts/*.tcl tools/*.tcl tools/pnr_top.mk scripts/*.tcl) \
	scripts/hold_recovery.py

top: synth-top
	$(MAKE) $(TOP_STAMP)

$(TOP_STAMP): $(TOP_INPUTS)
	rm -f $@
	$(MAKE) top-place
	$(MAKE) top-cts
	$(MAKE) top-grt
	$(MAKE) top-route
	$(MAKE) top-hold-recovery
	$(MAKE) top-setup-swap
	$(MAKE) top-finish
	$(MAKE) top-ir
	touch $@

# Testbench, every run, in the same simulator that sign-off uses
bench:
	scripts/bench.sh

# Constraints and taps of both levels before routing
early: place-slice top-slice-views synth-top
	$(SIGNOFF) run signoff/snoop_slice.toml --early build/snoop_slice/pnr/placed.def
	$(SIGNOFF) run signoff/snoop_responder.toml --early build/snoop_responder/synth/snoop_responder.v

# Floorplan and scan targets, and the bad case that the check must reject
check-floorplan: check-floorplan-slice check-floorplan-bad

# Continuous integration: sources, bench and mutants, the slice through placement,
# equivalence of its last netlist, constraints of both levels, floorplan targets
# The steps run in this order, one make call each, so that CI can count the ones that ran
CI_STEPS := ci-lock ci-slice ci-top place-slice check-supply-bad equiv-slice-placed equiv-release-slice early \
	check-floorplan checks-bad bench-bad bench-pull-port bench-pull-port-bad bench-survivors \
	bench-survivors-bad bench-starvation bench-starvation-bad

ci:
	for step in $(CI_STEPS); do $(MAKE) $$step || exit 1; done

ci-steps:
	@echo $(CI_STEPS)

ci-lock:
	$(SIGNOFF) lock

ci-slice:
	$(SIGNOFF) run signoff/snoop_slice.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci_slice

ci-top:
	$(SIGNOFF) run signoff/snoop_responder.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci_top

# Small pictures of both routed levels for the repository, made from the flow's own
runs/snoop_slice.png: build/snoop_slice/pnr/final.png
	convert $< -resize 500x -colors 32 PNG8:$@

runs/snoop_responder.png: $(TOP_PNR)/final.png
	convert $< -resize 800x -colors 32 PNG8:$@

pictures: runs/snoop_slice.png runs/snoop_responder.png

# Whole runs write their figures into runs/signoff.csv; a release compares them with it
SIGNOFF_RECORD ?= --record

signoff-slice:
	$(SIGNOFF) run signoff/snoop_slice.toml $(SIGNOFF_RECORD)

signoff-top:
	$(SIGNOFF) run signoff/snoop_responder.toml $(SIGNOFF_RECORD)

# A functional ECO on this release's layouts, with its own configurations (make eco ECO_DIR=...)
signoff-eco-slice:
	$(SIGNOFF) run signoff/snoop_slice_$(ECO_NAME).toml $(SIGNOFF_RECORD)

signoff-eco-top: eco-top-start
	$(SIGNOFF) run signoff/snoop_responder_$(ECO_NAME).toml $(SIGNOFF_RECORD)

release:
	$(SIGNOFF) run signoff/snoop_slice.toml --release
	$(SIGNOFF) run signoff/snoop_responder.toml --release

# From a clean checkout: both levels to GDS, the whole sign-off of both, the hand-off views, then
# the project's own checks on the layouts
signoff:
	$(MAKE) all
	$(MAKE) signoff-slice
	$(MAKE) signoff-top
	$(MAKE) views
	$(MAKE) checks
	$(MAKE) hold-groups power-reconcile
