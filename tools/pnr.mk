# Slice layout: the ORFS flow with laypnr in OpenROAD's place

LAYOUT_EXE ?= $(shell command -v laypnr)
LAYOUT_THREADS ?= 8
export FLOW_HOME ?= /opt/orfs/flow
SLICE_PNR ?= build/snoop_slice/pnr
SLICE_NETLIST ?= build/snoop_slice/synth/snoop_slice.v
SLICE_CONSTRAINTS ?= constraints/snoop_slice.sdc
SLICE_RUN := $(abspath $(SLICE_PNR))

# laypnr redoes every stage of a make call unless the netlist copies are
# marked old
slice_flow = $(MAKE) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/snoop_slice/config.mk \
	LAYOUT_EXE=$(LAYOUT_EXE) NUM_CORES=$(1) \
	SYNTH_NETLIST_FILES=$(abspath $(SLICE_NETLIST)) SDC_FILE=$(abspath $(SLICE_CONSTRAINTS)) \
	WORK_HOME=$(SLICE_RUN) RESULTS_DIR=$(SLICE_RUN)/results \
	LOG_DIR=$(SLICE_RUN)/logs REPORTS_DIR=$(SLICE_RUN)/reports \
	OBJECTS_DIR=$(SLICE_RUN)/objects POST_PDN_TCL=$(CURDIR)/tools/pdn_rail_ends.tcl \
	-o $(SLICE_RUN)/results/1_2_yosys.v -o $(SLICE_RUN)/results/1_2_yosys.sdc
SLICE_FLOW = $(call slice_flow,$(LAYOUT_THREADS))

# Pictures are drawn by OpenROAD, since laypnr draws none
SLICE_PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_init -exit

.PHONY: check-supply-bad floorplan-slice place-slice cts-slice grt-slice route-slice final-slice views-slice \
	check-floorplan-slice check-floorplan-bad

# The flow takes the copies as old, so a new netlist, constraints file or
# floorplan and placement hook clears every stage and the run starts afresh.
SLICE_PLACE_HOOKS := flow/snoop_slice/config.mk tools/pdn_rail_ends.tcl \
	$(addprefix flow/scripts/,floorplan.tcl pin_placement.tcl scan_swap.tcl scan_cells.tcl \
	macro_placement.tcl pdn.tcl scan_stitch.tcl place_report.tcl)

$(SLICE_PNR)/results/1_2_yosys.v: $(SLICE_NETLIST) $(SLICE_CONSTRAINTS) $(SLICE_PLACE_HOOKS)
	rm -rf $(SLICE_PNR)/results $(SLICE_PNR)/logs $(SLICE_PNR)/reports $(SLICE_PNR)/objects
	mkdir -p $(SLICE_PNR)/results
	cp $(SLICE_NETLIST) $(SLICE_PNR)/results/1_2_yosys.v
	cp $(SLICE_CONSTRAINTS) $(SLICE_PNR)/results/1_2_yosys.sdc

floorplan-slice: $(SLICE_PNR)/results/1_2_yosys.v
	$(SLICE_FLOW) floorplan vars

place-slice: $(SLICE_PNR)/results/1_2_yosys.v
	$(SLICE_FLOW) place vars
	cp $(SLICE_PNR)/results/3_place.odb $(SLICE_PNR)/placed.odb
	cp $(SLICE_PNR)/results/3_place.def $(SLICE_PNR)/placed.def
	SLICE_VARS=$(SLICE_PNR)/objects/vars.tcl SLICE_DEF=$(SLICE_PNR)/placed.def \
	SLICE_IMAGE=$(SLICE_PNR)/placed.png $(SLICE_PICTURE) flow/scripts/placed_image.tcl

# Clock tree, routing and the final database
# Each stage starts from the saved result of the one before it, so a changed
# hook reruns its own stage and those after it.
SLICE_RESULTS := $(SLICE_PNR)/results
ROUTE_THREADS ?= $(LAYOUT_THREADS)
SLICE_HOOKS := flow/snoop_slice/config.mk flow/scripts/slice_report.tcl

cts-slice: $(SLICE_RESULTS)/4_cts.odb
grt-slice: $(SLICE_RESULTS)/5_1_grt.odb
route-slice: $(SLICE_RESULTS)/5_route.odb
final-slice: $(SLICE_RESULTS)/6_final.gds $(SLICE_PNR)/final.png

$(SLICE_RESULTS)/3_place.odb: $(SLICE_PNR)/results/1_2_yosys.v
	$(MAKE) place-slice

$(SLICE_RESULTS)/4_cts.odb: $(SLICE_RESULTS)/3_place.odb $(SLICE_HOOKS) \
	flow/scripts/slice_clock_tree.tcl flow/scripts/slice_tree_repair.tcl flow/scripts/scan_restitch.tcl \
	flow/scripts/scan_groups.tcl
	$(SLICE_FLOW) do-cts

$(SLICE_RESULTS)/5_1_grt.odb: $(SLICE_RESULTS)/4_cts.odb \
	flow/scripts/slice_global_route.tcl flow/scripts/slice_routed_report.tcl
	$(SLICE_FLOW) do-5_1_grt

$(SLICE_RESULTS)/5_route.odb: $(SLICE_RESULTS)/5_1_grt.odb flow/scripts/slice_fill.tcl
	$(call slice_flow,$(ROUTE_THREADS)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(SLICE_RESULTS)/6_final.gds: $(SLICE_RESULTS)/5_route.odb flow/scripts/slice_final.tcl
	$(SLICE_FLOW) do-finish
	$(SLICE_FLOW) do-gds
	cp $(SLICE_RESULTS)/6_final.odb $(SLICE_PNR)/final.odb
	cp $(SLICE_RESULTS)/6_final.def $(SLICE_PNR)/final.def
	cp $(SLICE_RESULTS)/6_final.gds $(SLICE_PNR)/final.gds

$(SLICE_PNR)/final.png: $(SLICE_RESULTS)/6_final.gds
	SLICE_VARS=$(SLICE_PNR)/objects/vars.tcl SLICE_DEF=$(SLICE_RESULTS)/6_final.def \
	SLICE_IMAGE=$@ $(SLICE_PICTURE) flow/scripts/placed_image.tcl

# Abstract and one timing view a corner from the routed slice, with its
# extracted parasitics and propagated clock, next to the slice's own results
SLICE_VIEWS ?= $(SLICE_RUN)/views

views-slice: $(SLICE_RESULTS)/6_final.gds
	$(MAKE) top-slice-views TOP_SLICE_VIEWS=$(SLICE_VIEWS) \
		SLICE_DB=$(SLICE_RUN)/results/6_final.odb SLICE_SDC=$(SLICE_RUN)/results/6_final.sdc \
		SLICE_SPEF=$(SLICE_RUN)/results/6_final.spef SLICE_PROPAGATED=1 \
		TOP_VIEW_DB=$(SLICE_RUN)/results/6_final.odb TOP_VIEW_SDC=$(SLICE_RUN)/results/6_final.sdc \
		TOP_VIEW_SPEF=$(SLICE_RUN)/results/6_final.spef TOP_VIEW_PROPAGATED=1

# Floorplan and scan targets, on the placed slice and on a case that must fail
SLICE_CHECK = SLICE_LIMITS=signoff/snoop_slice.limits.toml openroad -no_init -exit \
	scripts/check_floorplan.tcl
BAD_CASE = tests/cases/check_floorplan_bad

check-floorplan-slice:
	SLICE_VARS=$(SLICE_PNR)/objects/vars.tcl \
	SLICE_FLOORPLAN_DEF=$(SLICE_PNR)/results/2_1_floorplan.def \
	SLICE_PLACED_DEF=$(SLICE_PNR)/placed.def $(SLICE_CHECK)

# The case must fail by its checks, not by a crash, which prints no summary
check-floorplan-bad:
	mkdir -p $(SLICE_PNR)
	! SLICE_VARS=$(BAD_CASE)/vars.tcl SLICE_FLOORPLAN_DEF=$(BAD_CASE)/placed.def \
	SLICE_PLACED_DEF=$(BAD_CASE)/placed.def $(SLICE_CHECK) > $(SLICE_PNR)/check_bad.log 2>&1
	awk '/^[0-9]+ passed, [1-9][0-9]* failed$$/ { print "the bad case fails", $$3, "of", $$1 + $$3, "checks"; found = 1 } \
	END { exit !found }' $(SLICE_PNR)/check_bad.log

# The placement's supply check on a database with one supply pin taken off its net
check-supply-bad: $(SLICE_RESULTS)/3_place.odb
	SUPPLY_DB=$(SLICE_RESULTS)/3_place.odb $(LAYOUT_EXE) -exit tests/cases/supply_bad/disconnect.tcl
