# Functional ECO sources: the released RTL and bench with the patches of one folder, in a copy.
# An ECO names its folder (make eco ECO_DIR=eco/NAME), which holds its patches, applied in name
# order, and the inputs of its bad cases: a cell that the ECO keeps (cones_bad.txt) and a tie
# that the comparison's proof must turn down (tie_bad.txt).
ECO_DIR ?=
ECO_NAME := $(notdir $(patsubst %/,%,$(ECO_DIR)))
ECO_PATCHES := $(sort $(wildcard $(ECO_DIR)/*.patch))
ECO_BUILD := build/eco/$(ECO_NAME)
ECO_SRC := $(ECO_BUILD)/src

.PHONY: eco-sources

eco-sources: $(ECO_SRC)/.applied

# Every patch applies in name order, with no offset or fuzz, or the copy is not made
$(ECO_SRC)/.applied: $(ECO_PATCHES) $(wildcard rtl/*.sv tb/*.sv tb/files.f sim/*.v)
	test -n "$(ECO_PATCHES)" || { echo "no ECO patches: give ECO_DIR, a folder of *.patch"; exit 1; }
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb sim $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
		patch -p1 -F 0 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch > $(ECO_SRC)/patch.log \
			&& ! grep -q "offset\|fuzz" $(ECO_SRC)/patch.log \
			|| { cat $(ECO_SRC)/patch.log; rm -rf $(ECO_SRC); exit 1; }; \
	done
	touch $@

# The project's own checks on the ECO layouts: the ECO slice in the release top, with the
# patched RTL for the four-state runs
ECO_CHECKS = CHECK_OUT=build/eco/checks CHECK_POWER_OUT=build/eco/power MBIST_OUT=build/eco/mbist_netlist \
	FLAT_DIR=build/eco/flat_timing \
	CHECK_RTL="$(ECO_SRC)/rtl/snoop_pkg.sv $(filter-out %/snoop_pkg.sv,$(wildcard $(ECO_SRC)/rtl/*.sv))" \
	CHECK_SLICE_NETLIST=build/eco/$(ECO_NAME)/pnr/results/6_final.v \
	CHECK_SLICE_DEF=build/eco/$(ECO_NAME)/pnr/final.def \
	CHECK_SLICE_SYNTH=build/eco/$(ECO_NAME)/synth/snoop_slice.v \
	CHECK_SLICE_LEF=$(CURDIR)/build/eco/$(ECO_NAME)/pnr/views/snoop_slice.lef \
	CHECK_TOP_NETLIST=build/eco/$(ECO_NAME)/top/results/asap7/snoop_responder/base/6_final.v \
	CHECK_TOP_DEF=build/eco/$(ECO_NAME)/top/results/asap7/snoop_responder/base/6_final.def \
	TOP_SLICE_VIEWS=$(CURDIR)/build/eco/$(ECO_NAME)/pnr/views \
	FLAT_SLICE_RESULTS=build/eco/$(ECO_NAME)/pnr/results \
	FLAT_TOP_RESULTS=build/eco/$(ECO_NAME)/top/results/asap7/snoop_responder/base \
	CHECK_SLICE_CONFIG=signoff/snoop_slice_$(ECO_NAME).toml CHECK_TOP_CONFIG=signoff/snoop_responder_$(ECO_NAME).toml

.PHONY: eco-checks

eco-checks: eco-sources
	$(MAKE) -j 4 checks eco-check-cones eco-check-cones-bad eco-diff-bad eco-frozen \
		$(ECO_CHECKS)

# Hand-off views of both levels from the ECO layouts, in place of the release's
.PHONY: eco-handoff-views

eco-handoff-views:
	$(MAKE) views views_results_snoop_slice=build/eco/$(ECO_NAME)/pnr/results \
		views_results_snoop_responder=$(CURDIR)/build/eco/$(ECO_NAME)/top/results/asap7/snoop_responder/base \
		TOP_SLICE_VIEWS=$(CURDIR)/build/eco/$(ECO_NAME)/pnr/views

# Start of the top ECO's frozen table: the release's routed top as a database. The router's
# final .odb has a newer schema than sign-off's OpenROAD reads, so the open OpenROAD saves the
# DEF that the router wrote from that database, with the release's slice abstract
ECO_TOP_START := $(ECO_BUILD)/top_start/snoop_responder.odb

.PHONY: eco-top-start

eco-top-start: $(ECO_TOP_START)

$(ECO_TOP_START): $(TOP_RESULTS)/6_final.def build/snoop_slice/pnr/views/snoop_slice.lef scripts/frozen_start.tcl
	mkdir -p $(dir $@)
	START_DEF=$(TOP_RESULTS)/6_final.def START_LEFS=$(CURDIR)/build/snoop_slice/pnr/views/snoop_slice.lef \
		START_DB=$@.part openroad -no_init -exit scripts/frozen_start.tcl > $(dir $@)start.log 2>&1 \
		|| { tail -20 $(dir $@)start.log; rm -f $@.part; exit 1; }
	grep "^start: " $(dir $@)start.log
	mv $@.part $@
