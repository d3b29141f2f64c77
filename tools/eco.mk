# Functional ECO of the slice on its routed release database, and the top with the new slice
ECO_SYNTH := $(ECO_BUILD)/synth
ECO_DIFF := $(ECO_BUILD)/diff
ECO_PNR := $(ECO_BUILD)/pnr
ECO_RUN := $(abspath $(ECO_PNR))
ECO_RESULTS := $(ECO_PNR)/results
ECO_TOP := $(ECO_BUILD)/top
ECO_TOP_RUN := $(abspath $(ECO_TOP))
ECO_TOP_RESULTS := $(ECO_TOP)/results/asap7/snoop_responder/base
ECO_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO_LIBERTY := $(foreach vt,RVT LVT SLVT,$(addprefix $(ECO_NLDM)/asap7sc7p5t_,AO_$(vt)_SS_nldm_211120.lib.gz \
	INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	SEQ_$(vt)_SS_nldm_220123.lib)) $(ECO_NLDM)/fakeram7_64x256.lib $(ECO_NLDM)/fakeram_32x46.lib

eco_flow = $(MAKE) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/snoop_slice/config.mk \
	LAYOUT_EXE=$(LAYOUT_EXE) NUM_CORES=$(LAYOUT_THREADS) \
	SYNTH_NETLIST_FILES=$(abspath $(ECO_SYNTH)/snoop_slice.v) SDC_FILE=$(abspath $(SLICE_CONSTRAINTS)) \
	WORK_HOME=$(ECO_RUN) RESULTS_DIR=$(ECO_RUN)/results \
	LOG_DIR=$(ECO_RUN)/logs REPORTS_DIR=$(ECO_RUN)/reports \
	OBJECTS_DIR=$(ECO_RUN)/objects
ECO_FLOW = $(call eco_flow)

.PHONY: eco eco-synth eco-diff eco-route eco-final eco-views eco-top eco-equiv

eco: eco-final eco-views eco-top

# Synthesis of the patched RTL, built as the release's synthesis built its operators
eco-synth: $(ECO_SYNTH)/snoop_slice.v

$(ECO_SYNTH)/snoop_slice.v: $(ECO_SRC)/.applied $(SLICE_SYNTH)/snoop_slice.v tools/synth.tcl constraints/snoop_slice.sdc
	rm -f $@
	mkdir -p $(@D)
	SYNTH_LIKE=$(CURDIR)/$(SLICE_SYNTH)/choices.txt gatesyn tools/synth.tcl snoop_slice $(@D) $(ECO_SRC)/rtl \
		> $(@D)/synth.log 2>&1 || { rm -f $@; tail -20 $(@D)/synth.log; exit 1; }
	grep FLOW-063 $(@D)/synth.log
	cat $(@D)/counts.txt

# The release database as the ECO's start, and the netlist comparison against it
$(ECO_RESULTS)/5_release.odb: $(SLICE_RESULTS)/6_final.odb
	rm -rf $(ECO_PNR)
	mkdir -p $(ECO_RESULTS) $(ECO_PNR)/logs $(ECO_PNR)/reports $(ECO_PNR)/objects
	cp $(SLICE_RESULTS)/6_final.odb $(ECO_RESULTS)/5_release.odb
	cp $(SLICE_RESULTS)/6_final.sdc $(ECO_RESULTS)/5_release.sdc
	cp -r $(SLICE_PNR)/objects/. $(ECO_PNR)/objects/

eco-diff: $(ECO_DIFF)/patch.tcl

$(ECO_DIFF)/patch.tcl: $(ECO_RESULTS)/5_release.odb $(ECO_SYNTH)/snoop_slice.v scripts/eco_diff.py flow/scripts/eco_netlist.tcl
	mkdir -p $(ECO_DIFF)
	python3 -c "import pysat" 2>/dev/null || python3 -m pip install --quiet python-sat
	ECO_DB=$(ECO_RESULTS)/5_release.odb ECO_NETLIST=$(ECO_DIFF)/released.txt \
		$(LAYOUT_EXE) -exit -no_init flow/scripts/eco_netlist.tcl > $(ECO_DIFF)/netlist.log 2>&1
	python3 scripts/eco_diff.py $(ECO_DIFF)/released.txt $(ECO_SYNTH)/snoop_slice.v $(ECO_DIFF) $(ECO_LIBERTY) \
		|| { rm -f $@; exit 1; }

# The edit, placement, repair and routing, then the flow's own final stage and GDS
eco-route: $(ECO_RESULTS)/5_route.odb

$(ECO_RESULTS)/5_route.odb: $(ECO_DIFF)/patch.tcl flow/scripts/eco_apply.tcl
	ECO_PATCH=$(abspath $(ECO_DIFF)/patch.tcl) ECO_REMOVED=$(abspath $(ECO_DIFF)/removed_cells.txt) \
	ECO_REPORT=$(ECO_RUN)/eco_report.txt \
	$(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_apply.tcl RUN_LOG_NAME_STEM=5_eco \
		> $(ECO_PNR)/eco.log 2>&1 || { tail -30 $(ECO_PNR)/eco.log; rm -f $@; exit 1; }
	test -s $@

eco-final: $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/5_route.odb flow/scripts/slice_final.tcl
	$(ECO_FLOW) do-finish
	$(ECO_FLOW) do-gds
	cp $(ECO_RESULTS)/6_final.odb $(ECO_PNR)/final.odb
	cp $(ECO_RESULTS)/6_final.def $(ECO_PNR)/final.def
	cp $(ECO_RESULTS)/6_final.gds $(ECO_PNR)/final.gds
	SLICE_VARS=$(ECO_PNR)/objects/vars.tcl SLICE_DEF=$(ECO_RESULTS)/6_final.def \
	SLICE_IMAGE=$(ECO_PNR)/final.png $(SLICE_PICTURE) flow/scripts/placed_image.tcl

# The slice's abstract and timing views from the ECO layout, a corner a session
eco-views: $(ECO_RESULTS)/6_final.gds
	$(MAKE) top-slice-views TOP_SLICE_VIEWS=$(ECO_RUN)/views \
		TOP_VIEW_DB=$(ECO_RUN)/results/6_final.odb TOP_VIEW_SDC=$(ECO_RUN)/results/6_final.sdc \
		TOP_VIEW_SPEF=$(ECO_RUN)/results/6_final.spef TOP_VIEW_PROPAGATED=1

# The top keeps its own layout: its release results with the ECO slice's GDS merged in
eco-top: $(ECO_TOP_RESULTS)/6_final.gds

$(ECO_TOP_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.gds $(TOP_RESULTS)/6_final.def
	rm -rf $(ECO_TOP)
	mkdir -p $(ECO_TOP_RESULTS) $(addsuffix /asap7/snoop_responder/base,$(addprefix $(ECO_TOP)/,logs reports objects))
	cp $(addprefix $(TOP_RESULTS)/6_final.,odb def sdc v spef) $(ECO_TOP_RESULTS)/
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(ECO_TOP_RUN) \
		OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(LAYOUT_THREADS) DONT_USE_CELLS="$(TOP_DONT_USE)" \
		TOP_NETLIST=$(abspath $(TOP_NETLIST)) SDC_FILE=$(abspath $(TOP_SDC)) \
		TOP_SLICE_VIEWS=$(ECO_RUN)/views TOP_SLICE_GDS=$(ECO_RUN)/results/6_final.gds SKIP_REPORT_METRICS=1 \
		LAYER_PARASITICS_FILE=$(CURDIR)/tools/pnr_top_load.tcl \
		do-gds > $(ECO_TOP)/gds.log 2>&1 || { tail -20 $(ECO_TOP)/gds.log; exit 1; }

# The removed cells against the old cones, on the release's and the ECO's netlists
.PHONY: eco-check-cones eco-check-cones-bad eco-frozen

$(ECO_DIFF)/final.txt: $(ECO_RESULTS)/6_final.gds
	ECO_DB=$(ECO_RESULTS)/6_final.odb ECO_NETLIST=$@ $(LAYOUT_EXE) -exit -no_init flow/scripts/eco_netlist.tcl \
		> $(ECO_DIFF)/final_netlist.log 2>&1 || { rm -f $@; exit 1; }

ECO_CONES = python3 scripts/eco_check_cones.py $(ECO_DIFF)/released.txt $(ECO_DIFF)/final.txt \
	$(ECO_DIFF)/changed_endpoints.txt

eco-check-cones: $(ECO_DIFF)/final.txt
	$(ECO_CONES) $(ECO_DIFF)/removed_cells.txt

# A list with one cell that the ECO keeps must fail
eco-check-cones-bad: $(ECO_DIFF)/final.txt
	cat $(ECO_DIFF)/removed_cells.txt $(ECO_DIR)/cones_bad.txt > $(ECO_DIFF)/removed_bad.txt
	! $(ECO_CONES) $(ECO_DIFF)/removed_bad.txt > $(ECO_DIFF)/cones_bad.log
	grep "^FAIL the list" $(ECO_DIFF)/cones_bad.log

# A tie that the proof must turn down, such as a changed condition's net held at the wrong constant
.PHONY: eco-diff-bad
eco-diff-bad: $(ECO_DIFF)/patch.tcl
	mkdir -p $(ECO_DIFF)/bad
	! ECO_TIE=$$(cat $(ECO_DIR)/tie_bad.txt) python3 scripts/eco_diff.py $(ECO_DIFF)/released.txt \
		$(ECO_SYNTH)/snoop_slice.v $(ECO_DIFF)/bad $(ECO_LIBERTY) > $(ECO_DIFF)/bad.log 2>&1
	grep "not a rectification point" $(ECO_DIFF)/bad.log

# The committed frozen table must be the one that this ECO's list gives
eco-frozen: $(ECO_DIFF)/patch.tcl
	python3 scripts/eco_frozen.py $(ECO_DIFF)/removed_cells.txt $(ECO_DIFF)/frozen.toml
	cmp $(ECO_DIFF)/frozen.toml signoff/snoop_slice_$(ECO_NAME).frozen.toml \
		|| { echo "signoff/snoop_slice_$(ECO_NAME).frozen.toml is stale: copy $(ECO_DIFF)/frozen.toml"; exit 1; }
