# Hand-off views of both routed levels, written by laypnr from the final databases
VIEWS_DIR := build/views
VIEWS_THREADS ?= $(LAYOUT_THREADS)
VIEWS_CORNERS := ss tt ff
VIEWS_MODES := func shift mbist
VIEWS_LEVELS := snoop_slice snoop_responder
VIEWS_RULES := $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
VIEWS_RUN = $(LAYOUT_EXE) -exit -no_init -threads $(VIEWS_THREADS) $(CURDIR)/flow/scripts/block_views.tcl

# Final results of each level, and the target that lays a missing one out
views_results_snoop_slice := $(SLICE_RESULTS)
views_results_snoop_responder := $(TOP_RESULTS)
views_layout_snoop_slice := final-slice
views_layout_snoop_responder := top

# Cells of the corner, with the SRAMs' typical views in the slice and the slice's own views in the top
views_kit_ss := SS
views_kit_tt := TT
views_kit_ff := FF
views_libs_snoop_slice = $(call top_corner_libs,$(views_kit_$(1))) $(TOP_VIEW_MACRO_LIBS_$(1))
views_libs_snoop_responder = $(call top_corner_libs,$(views_kit_$(1))) $(TOP_SLICE_VIEWS)/snoop_slice_$(1).lib

# Ports named in the corner comparison
views_ports_snoop_slice := rsp_valid data_data[0] snoop_valid clk_en
views_ports_snoop_responder := d2h_rsp_valid cc_rel_valid s_axi_rdata[0] h2d_req_valid cc_wb_data[0] axi_phase

.PHONY: views views-top views-always check-views-bad $(addprefix views-,$(VIEWS_LEVELS)) \
	$(addprefix views-layout-,$(VIEWS_LEVELS))

# Every call writes the views anew from the layouts as they stand. The flow's results are no
# prerequisites, since their timestamps would send a checkout newer than its layouts back through
# synthesis. Only a missing layout is built.
views: $(addprefix views-,$(VIEWS_LEVELS))
views-top: views-snoop_responder

# The rule in pnr.mk goes on to write the slice's views for the top's flow
views-slice: views-snoop_slice

views-always:

# One level's rules, for NAME
define views_level
views-$(1): $(VIEWS_DIR)/$(1)/MANIFEST.txt

views-layout-$(1):
	test -s $(views_results_$(1))/6_final.odb || $(MAKE) $(views_layout_$(1))
	@for file in $(addprefix $(views_results_$(1))/6_final.,odb sdc gds) \
		$(if $(filter snoop_responder,$(1)),$(foreach corner,$(VIEWS_CORNERS),$(TOP_SLICE_VIEWS)/snoop_slice_$(corner).lib)); do \
		test -s $$$$file || { echo "views: $$$$file is missing"; exit 1; }; done

$(VIEWS_DIR)/$(1)/$(1)_%.lib $(VIEWS_DIR)/$(1)/$(1)_%.spef &: views-layout-$(1) views-always
	mkdir -p $(VIEWS_DIR)/$(1)/work
	VIEW_STEP=corner VIEW_CORNER=$$* VIEW_LIBS="$$(call views_libs_$(1),$$*)" \
	VIEW_DB=$(views_results_$(1))/6_final.odb VIEW_SDC=$(views_results_$(1))/6_final.sdc \
	VIEW_RULES=$(VIEWS_RULES) VIEW_DIR=$(VIEWS_DIR)/$(1) VIEW_WORK=$(VIEWS_DIR)/$(1)/work \
	$(VIEWS_RUN) > $(VIEWS_DIR)/$(1)/work/corner_$$*.log 2>&1 \
		|| { rm -f $(VIEWS_DIR)/$(1)/$(1)_$$*.lib; tail -20 $(VIEWS_DIR)/$(1)/work/corner_$$*.log; exit 1; }

$(VIEWS_DIR)/$(1)/$(1).lef $(VIEWS_DIR)/$(1)/$(1).v $(VIEWS_DIR)/$(1)/$(1)_pwr.v &: views-layout-$(1) views-always
	mkdir -p $(VIEWS_DIR)/$(1)/work
	VIEW_STEP=abstract VIEW_DB=$(views_results_$(1))/6_final.odb VIEW_DIR=$(VIEWS_DIR)/$(1) \
	$(VIEWS_RUN) > $(VIEWS_DIR)/$(1)/work/abstract.log 2>&1 \
		|| { rm -f $(VIEWS_DIR)/$(1)/$(1).lef; tail -20 $(VIEWS_DIR)/$(1)/work/abstract.log; exit 1; }

# Each mode's constraints from constraints/, with every corner's libraries and parasitics loaded
$(VIEWS_DIR)/$(1)/$(1)_%.sdc: $(addprefix $(VIEWS_DIR)/$(1)/$(1)_,$(addsuffix .spef,$(VIEWS_CORNERS)))
	VIEW_STEP=modes VIEW_MODE=$$* VIEW_MODE_SDC=constraints/$(1).$$*.sdc VIEW_CORNERS="$(VIEWS_CORNERS)" \
	$(foreach corner,$(VIEWS_CORNERS),VIEW_LIBS_$(corner)="$(call views_libs_$(1),$(corner))") \
	VIEW_DB=$(views_results_$(1))/6_final.odb VIEW_DIR=$(VIEWS_DIR)/$(1) \
	$(VIEWS_RUN) > $(VIEWS_DIR)/$(1)/work/mode_$$*.log 2>&1 \
		|| { rm -f $$@; tail -20 $(VIEWS_DIR)/$(1)/work/mode_$$*.log; exit 1; }

# The flow's own stream-out, with the slices' layouts merged in at the top
$(VIEWS_DIR)/$(1)/$(1).gds: views-layout-$(1) views-always
	mkdir -p $(VIEWS_DIR)/$(1)
	cp $(views_results_$(1))/6_final.gds $$@

# Corners read back in OpenSTA, then every file checked and listed
$(VIEWS_DIR)/$(1)/MANIFEST.txt: $(VIEWS_DIR)/$(1)/$(1).gds $(VIEWS_DIR)/$(1)/$(1).lef \
	$(addprefix $(VIEWS_DIR)/$(1)/$(1)_,$(addsuffix .lib,$(VIEWS_CORNERS))) \
	$(addprefix $(VIEWS_DIR)/$(1)/$(1)_,$(addsuffix .sdc,$(VIEWS_MODES)))
	rm -f $$@
	VIEW_NAME=$(1) VIEW_DIR=$(VIEWS_DIR)/$(1) VIEW_WORK=$(VIEWS_DIR)/$(1)/work VIEW_CORNERS="$(VIEWS_CORNERS)" \
	VIEW_CLOCK=clk VIEW_NETLIST=$(VIEWS_DIR)/$(1)/$(1).v VIEW_REPORT=$(VIEWS_DIR)/$(1)/arcs.txt \
	VIEW_PORTS="$(views_ports_$(1))" sta -no_init -exit scripts/compare_views.tcl \
		> $(VIEWS_DIR)/$(1)/work/compare.log 2>&1 || { tail -20 $(VIEWS_DIR)/$(1)/work/compare.log; exit 1; }
	$(CHECK_PYTHON) scripts/check_views.py --dir $(VIEWS_DIR)/$(1) --name $(1) \
		--corners $(VIEWS_CORNERS) --modes $(VIEWS_MODES) \
		--writer "$$$$($(LAYOUT_EXE) --version | head -1)" \
		--gds-writer "$$$$(klayout -v), the flow's stream-out, copied from $(views_results_$(1))/6_final.gds" \
		--reader "OpenSTA $$$$(sta -version)" \
		--source "$(views_results_$(1))/6_final.odb of $$$$(date -u -r $(views_results_$(1))/6_final.odb '+%Y-%m-%d %H:%M UTC')" \
		--commit "$$$$(git rev-parse --short HEAD)$$$$(git diff --quiet HEAD || echo ', with changes')" \
		> $(VIEWS_DIR)/$(1)/work/check.log 2>&1 || { grep -v '^PASS' $(VIEWS_DIR)/$(1)/work/check.log; exit 1; }
	tail -1 $(VIEWS_DIR)/$(1)/work/check.log
endef

$(foreach level,$(VIEWS_LEVELS),$(eval $(call views_level,$(level))))

# The checks must reject a level with a missing and an empty file, no supply pins, no obstructions,
# and a fast corner slower than the slow one
VIEWS_BAD := tests/cases/views_bad

check-views-bad:
	mkdir -p $(VIEWS_DIR)/bad/work
	! VIEW_NAME=views_bad VIEW_DIR=$(VIEWS_BAD) VIEW_WORK=$(VIEWS_DIR)/bad/work VIEW_CORNERS="$(VIEWS_CORNERS)" \
	VIEW_CLOCK=clk VIEW_NETLIST=$(VIEWS_BAD)/views_bad.v VIEW_REPORT=$(VIEWS_DIR)/bad/arcs.txt VIEW_PORTS=q \
	sta -no_init -exit scripts/compare_views.tcl > $(VIEWS_DIR)/bad/compare.log 2>&1
	$(call bad_case,$(VIEWS_DIR)/bad/compare.log,q clock to output .* is not fastest at ff,1,1)
	! $(CHECK_PYTHON) scripts/check_views.py --dir $(VIEWS_BAD) --name views_bad --corners $(VIEWS_CORNERS) \
		--modes $(VIEWS_MODES) --writer bad --gds-writer bad --reader bad > $(VIEWS_DIR)/bad/check.log 2>&1
	$(call bad_case,$(VIEWS_DIR)/bad/check.log,views_bad.lef: VDD missing,11,12)
