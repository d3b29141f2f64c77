# Top level from the netlist to GDS: the stock flow scripts with laypnr in OpenROAD's place
LAYOUT_EXE ?= $(shell command -v laypnr)
LAYOUT_THREADS ?= 8
TOP_ROUTE_THREADS ?= 8
TOP_PICTURE_EXE ?= $(shell command -v openroad)
export FLOW_HOME ?= /opt/orfs/flow

TOP_CONFIG := $(CURDIR)/flow/snoop_responder/config.mk
TOP_PNR := $(CURDIR)/build/snoop_responder/pnr
TOP_RESULTS := $(TOP_PNR)/results/asap7/snoop_responder/base
TOP_NETLIST ?= build/snoop_responder/synth/snoop_responder.v
TOP_SDC ?= constraints/snoop_responder.sdc
TOP_SLICE_VIEWS ?= $(CURDIR)/build/snoop_slice/pnr/views

# The platform overwrites DONT_USE_CELLS, so the whole list goes on the command line
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# The slice's GDS, merged into the top's once the slice has one
TOP_SLICE_GDS ?= $(wildcard $(TOP_VIEW_RESULTS)/6_final.gds)

# The router's tree builder spends skew on timing unless it is bounded; unbounded, the top's
# final slack was 20 ps worse and the global route's hold repair took 1,500 more buffers.
TOP_CTS_ARGS ?= -max_skew 30

# The netlist copies are marked old, or the flow would synthesize again
TOP_FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_PNR) \
	OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(LAYOUT_THREADS) DONT_USE_CELLS="$(TOP_DONT_USE)" \
	TOP_NETLIST=$(abspath $(TOP_NETLIST)) SDC_FILE=$(abspath $(TOP_SDC)) \
	TOP_SLICE_VIEWS=$(TOP_SLICE_VIEWS) TOP_SLICE_GDS="$(TOP_SLICE_GDS)" SKIP_REPORT_METRICS=1 \
	LAYER_PARASITICS_FILE=$(CURDIR)/tools/pnr_top_load.tcl CTS_ARGS="$(TOP_CTS_ARGS)" \
	-o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc

# Slice views, one session a corner, from the routed slice with its parasitics and its own tree.
# A placed slice's views serve too (TOP_VIEW_DB, TOP_VIEW_SDC, no SPEF, TOP_VIEW_PROPAGATED=0).
TOP_VIEW_RESULTS ?= build/snoop_slice/pnr/results
TOP_VIEW_DB ?= $(TOP_VIEW_RESULTS)/6_final.odb
TOP_VIEW_SDC ?= $(TOP_VIEW_RESULTS)/6_final.sdc
TOP_VIEW_SPEF ?= $(TOP_VIEW_RESULTS)/6_final.spef
TOP_VIEW_PROPAGATED ?= 1

$(TOP_VIEW_RESULTS)/6_final.odb $(TOP_VIEW_RESULTS)/6_final.sdc $(TOP_VIEW_RESULTS)/6_final.spef: \
	$(TOP_VIEW_RESULTS)/6_final.gds ;

# Insertion delay that a placed slice's views carry in place of its tree, in ps: the mean register
# clock arrival of a trial tree on the placed slice (100 to 230 ps at SS). Routed views carry their own.
TOP_VIEW_LATENCY_ss ?= 202
TOP_VIEW_LATENCY_tt ?= 147
TOP_VIEW_LATENCY_ff ?= 118
TOP_ASAP7_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM
TOP_VIEW_MACRO_LIBS ?= $(TOP_ASAP7_LIBS)/fakeram7_64x256.lib $(TOP_ASAP7_LIBS)/fakeram_32x46.lib
TOP_VIEW_MACRO_LIBS_ss ?= $(TOP_VIEW_MACRO_LIBS)
TOP_VIEW_MACRO_LIBS_tt ?= $(TOP_VIEW_MACRO_LIBS)
TOP_VIEW_MACRO_LIBS_ff ?= $(TOP_VIEW_MACRO_LIBS)
top_corner_libs = $(foreach vt,RVT LVT SLVT,$(addprefix $(TOP_ASAP7_LIBS)/asap7sc7p5t_, \
	AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	OA_$(vt)_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
	SEQ_$(vt)_$(1)_nldm_220123.lib))
top_view_libs_ss = $(call top_corner_libs,SS) $(TOP_VIEW_MACRO_LIBS_ss)
top_view_libs_tt = $(call top_corner_libs,TT) $(TOP_VIEW_MACRO_LIBS_tt)
top_view_libs_ff = $(call top_corner_libs,FF) $(TOP_VIEW_MACRO_LIBS_ff)

# Pictures of the placed and the routed top, bump sources from the placed one
TOP_PICTURE = cd $(TOP_RESULTS) && QT_QPA_PLATFORM=offscreen TOP_DEF=3_place.def \
	TOP_IMAGE=$(TOP_PNR)/placed.png TOP_LEFS="$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
	$(TOP_SLICE_VIEWS)/snoop_slice.lef" \
	$(TOP_PICTURE_EXE) -exit -no_init -threads $(LAYOUT_THREADS) $(CURDIR)/flow/scripts/top_picture.tcl
TOP_FINAL_PICTURE = cd $(TOP_RESULTS) && QT_QPA_PLATFORM=offscreen TOP_DEF=6_final.def \
	TOP_IMAGE=$(TOP_PNR)/final.png TOP_LEFS="$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
	$(TOP_SLICE_VIEWS)/snoop_slice.lef" \
	$(TOP_PICTURE_EXE) -exit -no_init -threads $(LAYOUT_THREADS) $(CURDIR)/flow/scripts/top_picture.tcl
TOP_BUMPS = cd $(TOP_RESULTS) && TOP_DB=3_place.odb TOP_SOURCES=$(TOP_PNR)/power_sources.toml \
	$(LAYOUT_EXE) -exit -no_init -threads $(LAYOUT_THREADS) $(CURDIR)/flow/scripts/top_bumps.tcl

.PHONY: top-slice-views top-netlist top-floorplan top-place top-picture top-bumps top-clean \
	top-cts top-grt top-route top-hold-recovery top-finish top-gds top-final-picture top-ir

top-slice-views: $(TOP_SLICE_VIEWS)/snoop_slice_ss.lib $(TOP_SLICE_VIEWS)/snoop_slice_tt.lib \
	$(TOP_SLICE_VIEWS)/snoop_slice_ff.lib

$(TOP_SLICE_VIEWS)/snoop_slice_%.lib: $(TOP_VIEW_DB) $(TOP_VIEW_SDC) flow/scripts/slice_views.tcl
	mkdir -p $(TOP_SLICE_VIEWS)
	VIEW_DB=$(TOP_VIEW_DB) VIEW_SDC=$(TOP_VIEW_SDC) VIEW_SPEF=$(TOP_VIEW_SPEF) \
	VIEW_PROPAGATED=$(TOP_VIEW_PROPAGATED) VIEW_LATENCY=$(TOP_VIEW_LATENCY_$*) \
	VIEW_CORNER=$* VIEW_LIBS="$(top_view_libs_$*)" \
	VIEW_DIR=$(TOP_SLICE_VIEWS) VIEW_LEF=$(if $(filter ss,$*),1,0) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	$(LAYOUT_EXE) -exit -no_init -threads $(LAYOUT_THREADS) $(CURDIR)/flow/scripts/slice_views.tcl \
	> $(TOP_SLICE_VIEWS)/snoop_slice_$*.log 2>&1 || (tail -20 $(TOP_SLICE_VIEWS)/snoop_slice_$*.log; exit 1)

$(TOP_SLICE_VIEWS)/snoop_slice.lef: $(TOP_SLICE_VIEWS)/snoop_slice_ss.lib

# Every run starts afresh from the netlist, since the flow would not see a new one
top-netlist: $(TOP_NETLIST) $(TOP_SDC)
	rm -rf $(TOP_PNR)/results $(TOP_PNR)/logs $(TOP_PNR)/reports $(TOP_PNR)/objects
	mkdir -p $(TOP_RESULTS)
	cp -p $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp -p $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc

top-floorplan: top-slice-views top-netlist
	$(TOP_FLOW) floorplan

top-place: top-slice-views top-netlist
	$(TOP_FLOW) place
	$(TOP_PICTURE)
	$(TOP_BUMPS)

top-picture:
	$(TOP_PICTURE)

# Later stages, each from the saved result of the one before; a stage that changed is rerun alone
top-cts:
	$(TOP_FLOW) do-cts

top-grt:
	$(TOP_FLOW) do-5_1_grt

# Detailed routing takes twice the threads
top-route:
	$(TOP_FLOW) NUM_CORES=$(TOP_ROUTE_THREADS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Hold recovery on the routed top. The repairs of the tree and global-route stages insert hold
# buffers on estimated wires with both corners in one session; on extracted wires, a corner a
# session, most of them sat on paths with tens of picoseconds to spare. Each corner's slack
# through every hold buffer is measured, the spare ones come out with the margins below kept on
# every path, short input-port paths get buffers, the touched nets are routed again, and the
# result is measured once more and must hold at every corner.
TOP_HOLD_DIR := $(TOP_PNR)/hold_recovery
TOP_HOLD_KEEP ?= 15
TOP_HOLD_PORT_KEEP ?= 25
TOP_HOLD_PORT_TARGET ?= 20
TOP_HOLD_SETUP_KEEP ?= 50
TOP_HOLD_BUFFER ?= BUFx2_ASAP7_75t_R
top_hold_slack = HOLD_LIBS="$(top_view_libs_$(1)) $(TOP_SLICE_VIEWS)/snoop_slice_$(1).lib" HOLD_DB=$(2) \
	HOLD_SDC=$(TOP_SDC) HOLD_TABLE=$(3) RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	HOLD_PORT_TARGET=$(TOP_HOLD_PORT_TARGET) \
	$(LAYOUT_EXE) -exit -no_init -threads $(LAYOUT_THREADS) $(CURDIR)/flow/scripts/top_hold_slack.tcl \
	> $(3:.tsv=.log) 2>&1 && grep -q '^HOLD_SLACK' $(3:.tsv=.log) || { tail -20 $(3:.tsv=.log); exit 1; }
TOP_HOLD_MARGINS = --keep $(TOP_HOLD_KEEP) --port-keep $(TOP_HOLD_PORT_KEEP) --port-target $(TOP_HOLD_PORT_TARGET)

top-hold-recovery:
	rm -rf $(TOP_HOLD_DIR)
	mkdir -p $(TOP_HOLD_DIR)
	$(call top_hold_slack,ff,$(TOP_RESULTS)/5_3_fillcell.odb,$(TOP_HOLD_DIR)/before_ff.tsv)
	$(call top_hold_slack,ss,$(TOP_RESULTS)/5_3_fillcell.odb,$(TOP_HOLD_DIR)/before_ss.tsv)
	python3 -B scripts/hold_recovery.py --corner ff $(TOP_HOLD_DIR)/before_ff.tsv \
		--corner ss $(TOP_HOLD_DIR)/before_ss.tsv $(TOP_HOLD_MARGINS) --out $(TOP_HOLD_DIR)
	rm -f $(TOP_RESULTS)/5_route.odb
	HOLD_RECOVERY_REMOVED=$(TOP_HOLD_DIR)/removed.txt HOLD_RECOVERY_ADDED=$(TOP_HOLD_DIR)/added.txt \
	HOLD_RECOVERY_REPORT=$(TOP_HOLD_DIR)/recovery.txt HOLD_RECOVERY_BUFFER=$(TOP_HOLD_BUFFER) \
	HOLD_RECOVERY_SETUP_KEEP=$(TOP_HOLD_SETUP_KEEP) \
	$(TOP_FLOW) NUM_CORES=$(TOP_ROUTE_THREADS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_hold_recovery.tcl \
		RUN_LOG_NAME_STEM=5_4_hold_recovery > $(TOP_HOLD_DIR)/recovery.log 2>&1 || true
	test -s $(TOP_RESULTS)/5_route.odb && grep -q '^antenna repair rounds' $(TOP_HOLD_DIR)/recovery.txt \
		|| { tail -30 $(TOP_HOLD_DIR)/recovery.log; exit 1; }
	cat $(TOP_HOLD_DIR)/recovery.txt
	$(call top_hold_slack,ff,$(TOP_RESULTS)/5_route.odb,$(TOP_HOLD_DIR)/after_ff.tsv)
	$(call top_hold_slack,ss,$(TOP_RESULTS)/5_route.odb,$(TOP_HOLD_DIR)/after_ss.tsv)
	python3 -B scripts/hold_recovery.py --corner ff $(TOP_HOLD_DIR)/after_ff.tsv \
		--corner ss $(TOP_HOLD_DIR)/after_ss.tsv $(TOP_HOLD_MARGINS) > $(TOP_HOLD_DIR)/after.txt; \
		status=$$?; cat $(TOP_HOLD_DIR)/after.txt; exit $$status

# Setup recovery by threshold swap on the routed top: the cells of every path under the target at
# SS, on extracted wires, move to their SLVT twins, which keep every cell's place and wire. Hold is
# measured again at both corners and must still be met.
TOP_SWAP_DIR := $(TOP_PNR)/setup_swap
TOP_SWAP_TARGET ?= 20
TOP_SWAP_ROUNDS ?= 5

top-setup-swap:
	rm -rf $(TOP_SWAP_DIR)
	mkdir -p $(TOP_SWAP_DIR)
	rm -f $(TOP_RESULTS)/5_route_swap.odb
	SWAP_LIBS="$(top_view_libs_ss) $(TOP_SLICE_VIEWS)/snoop_slice_ss.lib" SWAP_DB=$(TOP_RESULTS)/5_route.odb \
	SWAP_SDC=$(CURDIR)/constraints/snoop_responder.mbist.sdc SWAP_REPORT=$(TOP_SWAP_DIR)/swap.txt \
	SWAP_TARGET=$(TOP_SWAP_TARGET) SWAP_ROUNDS=$(TOP_SWAP_ROUNDS) SWAP_OUT=$(TOP_RESULTS)/5_route_swap.odb \
	RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	$(LAYOUT_EXE) -exit -no_init -threads $(LAYOUT_THREADS) $(CURDIR)/flow/scripts/top_setup_swap.tcl \
		> $(TOP_SWAP_DIR)/swap.log 2>&1 && grep -q '^SETUP_SWAP' $(TOP_SWAP_DIR)/swap.log \
		|| { tail -20 $(TOP_SWAP_DIR)/swap.log; exit 1; }
	mv $(TOP_RESULTS)/5_route_swap.odb $(TOP_RESULTS)/5_route.odb
	$(call top_hold_slack,ff,$(TOP_RESULTS)/5_route.odb,$(TOP_SWAP_DIR)/after_ff.tsv)
	$(call top_hold_slack,ss,$(TOP_RESULTS)/5_route.odb,$(TOP_SWAP_DIR)/after_ss.tsv)
	python3 -B scripts/hold_recovery.py --corner ff $(TOP_SWAP_DIR)/after_ff.tsv \
		--corner ss $(TOP_SWAP_DIR)/after_ss.tsv $(TOP_HOLD_MARGINS) > $(TOP_SWAP_DIR)/after.txt; \
		status=$$?; cat $(TOP_SWAP_DIR)/swap.txt $(TOP_SWAP_DIR)/after.txt; exit $$status

top-finish:
	$(TOP_FLOW) do-finish
	$(TOP_FLOW) do-gds
	$(TOP_FINAL_PICTURE)

top-gds:
	$(TOP_FLOW) do-gds

top-final-picture:
	$(TOP_FINAL_PICTURE)

# Static drop of the routed top, fed at the bumps. Each slice draws its SRAMs' 5.2 mW at one
# access per cycle and an allowance for its cells of about three times their placed estimate
# at the default activity (1.4 mW).
TOP_SLICE_MW ?= 10
TOP_SUPPLY_V ?= 0.63

top-ir:
	cd $(TOP_RESULTS) && TOP_DB=6_final.odb TOP_BUMPS_CSV=$(TOP_PNR)/power_sources.csv \
	TOP_IR_DIR=$(TOP_PNR)/ir TOP_SLICE_MW="$(TOP_SLICE_MW)" TOP_SUPPLY_V=$(TOP_SUPPLY_V) TOP_LIBS="$(call top_corner_libs,SS)" \
	TOP_SLICE_LIB=$(TOP_SLICE_VIEWS)/snoop_slice_ss.lib TOP_SPEF=6_final.spef TOP_SDC=6_final.sdc \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	$(LAYOUT_EXE) -exit -no_init -threads $(LAYOUT_THREADS) $(CURDIR)/flow/scripts/top_ir.tcl \
	> $(TOP_PNR)/ir.log 2>&1 || (tail -20 $(TOP_PNR)/ir.log; exit 1)
	grep -h "^IR" $(TOP_PNR)/ir.log

top-bumps:
	$(TOP_BUMPS)

top-clean:
	rm -rf $(TOP_PNR)
