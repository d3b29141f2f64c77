# Flat timing of the routed top in laypnr, with both netlists and each level's parasitics
FLAT_EXE ?= $(shell command -v laypnr)
FLAT_THREADS ?= 4
FLAT_JOBS ?= 3
FLAT_DIR := build/flat_timing
FLAT_TOP_RESULTS ?= build/snoop_responder/pnr/results/asap7/snoop_responder/base
FLAT_SLICE_RESULTS ?= build/snoop_slice/pnr/results
FLAT_RUNS := func_ss func_ff shift_ss shift_ff mbist_ss mbist_ff
FLAT_REPORTS := $(addprefix $(FLAT_DIR)/,$(addsuffix .rpt,$(FLAT_RUNS)))

# The flow's final report extracts each level with the platform's rules and writes its SPEF. A
# level whose SPEF is missing is extracted here from its final database, in the same way.
FLAT_TOP_SPEF ?= $(or $(wildcard $(FLAT_TOP_RESULTS)/6_final.spef),$(FLAT_DIR)/snoop_responder.spef)
FLAT_SLICE_SPEF ?= $(or $(wildcard $(FLAT_SLICE_RESULTS)/6_final.spef),$(FLAT_DIR)/snoop_slice.spef)
flat_spef_source = $(if $(filter %/6_final.spef,$(1)),flow,extracted)

flat_libs_ss = $(call top_corner_libs,SS) $(TOP_VIEW_MACRO_LIBS)
flat_libs_ff = $(call top_corner_libs,FF) $(TOP_VIEW_MACRO_LIBS)

.PHONY: flat-timing flat-timing-runs flat-timing-extract check-flat-timing check-flat-timing-bad \
	flat-timing-always

# Every call times the layouts anew. The flow's results are no prerequisites, so a call never starts
# the layout flow, and a missing input stops the run instead.
flat-timing:
	status=0; $(MAKE) -f $(firstword $(MAKEFILE_LIST)) -k -j $(FLAT_JOBS) flat-timing-runs || status=1; \
	python3 scripts/check_flat_timing.py $(FLAT_DIR) && exit $$status

flat-timing-runs: $(FLAT_REPORTS)

check-flat-timing:
	python3 scripts/check_flat_timing.py $(FLAT_DIR)

flat-timing-always:

$(FLAT_REPORTS): $(FLAT_DIR)/%.rpt: flat-timing-always $(filter $(FLAT_DIR)/%,$(FLAT_TOP_SPEF) $(FLAT_SLICE_SPEF))
	@for file in $(FLAT_TOP_RESULTS)/6_final.v $(FLAT_SLICE_RESULTS)/6_final.v $(FLAT_TOP_SPEF) \
		$(FLAT_SLICE_SPEF); do test -s $$file || { echo "flat timing: $$file is missing"; exit 1; }; done
	mkdir -p $(FLAT_DIR)
	FLAT_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(word 2,$(subst _, ,$*)) \
	FLAT_LIBS="$(flat_libs_$(word 2,$(subst _, ,$*)))" \
	FLAT_TOP_NETLIST=$(FLAT_TOP_RESULTS)/6_final.v FLAT_SLICE_NETLIST=$(FLAT_SLICE_RESULTS)/6_final.v \
	FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_SLICE_SPEF=$(FLAT_SLICE_SPEF) \
	FLAT_TOP_SPEF_SOURCE=$(call flat_spef_source,$(FLAT_TOP_SPEF)) \
	FLAT_SLICE_SPEF_SOURCE=$(call flat_spef_source,$(FLAT_SLICE_SPEF)) \
	FLAT_SDC=constraints/snoop_responder.$(word 1,$(subst _, ,$*)).sdc \
	FLAT_REPORT=$@ FLAT_PATHS=$(FLAT_DIR)/$*.paths \
	$(FLAT_EXE) -exit -no_init -threads $(FLAT_THREADS) scripts/flat_timing.tcl \
		> $(FLAT_DIR)/$*.log 2>&1 || { tail -20 $(FLAT_DIR)/$*.log; exit 1; }
	echo "$*: $$(grep -E '^(wns|tns|unconstrained) ' $@ | tr '\n' ' ')"

# Extraction of one level from its final database, as the flow's final report does it, anew at
# every call
flat_extract = mkdir -p $(FLAT_DIR) && \
	printf '%s\n' 'read_db $(1)' 'define_process_corner -ext_model_index 0 X' \
	'extract_parasitics -ext_model_file $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules' \
	'write_spef $(2)' > $(2:.spef=_extract.tcl) && \
	$(FLAT_EXE) -exit -no_init -threads $(FLAT_THREADS) $(2:.spef=_extract.tcl) \
		> $(2:.spef=_extract.log) 2>&1 || { rm -f $(2); tail -20 $(2:.spef=_extract.log); exit 1; }

$(FLAT_DIR)/snoop_responder.spef: flat-timing-always
	$(call flat_extract,$(FLAT_TOP_RESULTS)/6_final.odb,$@)

$(FLAT_DIR)/snoop_slice.spef: flat-timing-always
	$(call flat_extract,$(FLAT_SLICE_RESULTS)/6_final.odb,$@)

flat-timing-extract: $(FLAT_DIR)/snoop_responder.spef $(FLAT_DIR)/snoop_slice.spef

# The checker must reject a run with a negative slack and one without the clk_en checks, each for
# that reason
FLAT_BAD := tests/cases/flat_timing

check-flat-timing-bad:
	mkdir -p $(FLAT_DIR)
	! python3 scripts/check_flat_timing.py $(FLAT_BAD)_negative/func_ss.rpt > $(FLAT_DIR)/bad_negative.log 2>&1
	grep "^FAIL.*negative" $(FLAT_DIR)/bad_negative.log
	! python3 scripts/check_flat_timing.py $(FLAT_BAD)_no_clk_en/func_ss.rpt > $(FLAT_DIR)/bad_no_clk_en.log 2>&1
	grep "^FAIL.*clk_en" $(FLAT_DIR)/bad_no_clk_en.log
	! python3 scripts/check_flat_timing.py $(FLAT_BAD)_mbist_held/mbist_ss.rpt > $(FLAT_DIR)/bad_mbist_held.log 2>&1
	grep "^FAIL.*mbist_mode's edges are not timed" $(FLAT_DIR)/bad_mbist_held.log
