# Snoop responder: build, checks and sign-off from a clean checkout
SHELL := /bin/bash
.DEFAULT_GOAL := all

export FLOW_HOME ?= /opt/orfs/flow
SIGNOFF ?= signoff

# Tool rules: synthesis, layout, equivalence
include tools/synth.mk
include tools/pnr.mk
include tools/pnr_top.mk
include tools/flat_timing.mk
include tools/sim.mk
include scripts/checks.mk
include tools/views.mk
include scripts/mbist_netlist.mk
include scripts/power_groups.mk
include eco/eco.mk
include tools/eco.mk
-include model/model.mk

.PHONY: all slice top pictures bench early check-floorplan ci ci-steps ci-lock ci-slice ci-top release signoff-slice \
	signoff-top signoff

all: slice top

# The slice from netlist to GDS and the views that the top reads
slice: synth-slice
	$(MAKE) final-slice
	$(MAKE) views-slice

# The top, stage by stage, on the slice's views
top: synth-top
	$(MAKE) top-place
	$(MAKE) top-cts
	$(MAKE) top-grt
	$(MAKE) top-route
	$(MAKE) top-finish
	$(MAKE) top-ir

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
CI_STEPS := ci-lock ci-slice ci-top place-slice check-supply-bad equiv-slice-placed early check-floorplan checks-bad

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

release:
	$(SIGNOFF) run signoff/snoop_slice.toml --release
	$(SIGNOFF) run signoff/snoop_responder.toml --release

# Both levels from a clean checkout to GDS, the whole sign-off of each, the hand-off views, then the
# project's own checks
signoff:
	$(MAKE) all
	$(MAKE) signoff-slice
	$(MAKE) signoff-top
	$(MAKE) views
	$(MAKE) -j 4 checks
