# Launch of the slice inputs from the top's registers, at SS and FF, on the routed layouts
BOUNDARY_EXE ?= sta
BOUNDARY_THREADS ?= 4
BOUNDARY_DIR ?= build/boundary
BOUNDARY_TOP_RESULTS ?= build/snoop_responder/pnr/results/asap7/snoop_responder/base
BOUNDARY_SLICE_RESULTS ?= build/snoop_slice/pnr/results
BOUNDARY_SDC ?= constraints/snoop_responder.func.sdc
BOUNDARY_REPORTS := $(BOUNDARY_DIR)/launch_ss.rpt $(BOUNDARY_DIR)/launch_ff.rpt

boundary_libs_ss = $(call top_corner_libs,SS) $(TOP_VIEW_MACRO_LIBS)
boundary_libs_ff = $(call top_corner_libs,FF) $(TOP_VIEW_MACRO_LIBS)

.PHONY: boundary-launch boundary-launch-always

# Every call measures anew, and one corner a session. A missing layout stops the run.
boundary-launch: $(BOUNDARY_REPORTS)
	grep "^group" $(BOUNDARY_REPORTS)

boundary-launch-always:

$(BOUNDARY_REPORTS): $(BOUNDARY_DIR)/launch_%.rpt: boundary-launch-always
	@for file in $(BOUNDARY_TOP_RESULTS)/6_final.v $(BOUNDARY_SLICE_RESULTS)/6_final.v \
		$(BOUNDARY_TOP_RESULTS)/6_final.spef $(BOUNDARY_SLICE_RESULTS)/6_final.spef; do \
		test -s $$file || { echo "boundary launch: $$file is missing"; exit 1; }; done
	mkdir -p $(BOUNDARY_DIR)
	BOUNDARY_CORNER=$* BOUNDARY_LIBS="$(boundary_libs_$*)" BOUNDARY_SDC=$(BOUNDARY_SDC) \
	BOUNDARY_TOP_NETLIST=$(BOUNDARY_TOP_RESULTS)/6_final.v \
	BOUNDARY_SLICE_NETLIST=$(BOUNDARY_SLICE_RESULTS)/6_final.v \
	BOUNDARY_TOP_SPEF=$(BOUNDARY_TOP_RESULTS)/6_final.spef \
	BOUNDARY_SLICE_SPEF=$(BOUNDARY_SLICE_RESULTS)/6_final.spef \
	BOUNDARY_REPORT=$@.part \
	$(BOUNDARY_EXE) -no_init -no_splash -exit -threads $(BOUNDARY_THREADS) scripts/boundary_launch.tcl \
		> $(BOUNDARY_DIR)/launch_$*.log 2>&1 || { tail -20 $(BOUNDARY_DIR)/launch_$*.log; exit 1; }
	grep -q "^group" $@.part || { echo "boundary launch: no figures in $@.part"; exit 1; }
	mv $@.part $@

# The flat timing checker must reject an SS report that leaves hold out, and so it joins the
# checker's other bad cases
.PHONY: check-flat-timing-hold-bad
check-flat-timing-bad: check-flat-timing-hold-bad

check-flat-timing-hold-bad:
	mkdir -p $(FLAT_DIR)
	! python3 scripts/check_flat_timing.py tests/cases/flat_timing_no_ss_hold/func_ss.rpt \
		> $(FLAT_DIR)/bad_no_ss_hold.log 2>&1
	grep "^FAIL.*no hold slack at ss" $(FLAT_DIR)/bad_no_ss_hold.log
