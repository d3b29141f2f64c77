# Hold buffers of each routed level by the register groups that launch and capture their paths
HOLD_GROUPS_OUT := build/checks
HOLD_GROUPS_PYTHON ?= python3 -B
HOLD_GROUPS_EXE ?= openroad
HOLD_GROUPS_THREADS ?= 4
HOLD_GROUPS_BAD := tests/cases/hold_groups_bad

# Fast corner, every threshold voltage the layouts use
HOLD_GROUPS_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
HOLD_GROUPS_NLDM = $(HOLD_GROUPS_PLATFORM)/lib/NLDM
HOLD_GROUPS_CELL_LIBS ?= $(foreach vt,RVT LVT SLVT,$(addprefix $(HOLD_GROUPS_NLDM)/asap7sc7p5t_, \
	AO_$(vt)_FF_nldm_211120.lib.gz INVBUF_$(vt)_FF_nldm_220122.lib.gz OA_$(vt)_FF_nldm_211120.lib.gz \
	SIMPLE_$(vt)_FF_nldm_211120.lib.gz SEQ_$(vt)_FF_nldm_220123.lib))
HOLD_GROUPS_SRAM_LIBS ?= $(HOLD_GROUPS_NLDM)/fakeram7_64x256.lib $(HOLD_GROUPS_NLDM)/fakeram_32x46.lib
HOLD_GROUPS_LEFS ?= $(addprefix $(HOLD_GROUPS_PLATFORM)/lef/,asap7_tech_1x_201209.lef \
	asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
	fakeram7_64x256.lef fakeram_32x46.lef)

# Each level is read from its final netlist, or from its DEF where one is given. The slices in the
# top are timed by their fast view, so paths inside them are not seen there.
HOLD_GROUPS_SLICE_RESULTS ?= build/snoop_slice/pnr/results
HOLD_GROUPS_SLICE_NETLIST ?= $(HOLD_GROUPS_SLICE_RESULTS)/6_final.v
HOLD_GROUPS_SLICE_DEF ?=
HOLD_GROUPS_SLICE_SDC ?= $(HOLD_GROUPS_SLICE_RESULTS)/6_final.sdc
HOLD_GROUPS_SLICE_SPEF ?= $(HOLD_GROUPS_SLICE_RESULTS)/6_final.spef
HOLD_GROUPS_SLICE_LEFS ?= $(HOLD_GROUPS_LEFS)
HOLD_GROUPS_SLICE_LIBS ?= $(HOLD_GROUPS_CELL_LIBS) $(HOLD_GROUPS_SRAM_LIBS)

HOLD_GROUPS_TOP_RESULTS ?= build/snoop_responder/pnr/results/asap7/snoop_responder/base
HOLD_GROUPS_SLICE_VIEWS ?= build/snoop_slice/pnr/views
HOLD_GROUPS_TOP_NETLIST ?= $(HOLD_GROUPS_TOP_RESULTS)/6_final.v
HOLD_GROUPS_TOP_DEF ?=
HOLD_GROUPS_TOP_SDC ?= $(HOLD_GROUPS_TOP_RESULTS)/6_final.sdc
HOLD_GROUPS_TOP_SPEF ?= $(HOLD_GROUPS_TOP_RESULTS)/6_final.spef
HOLD_GROUPS_TOP_LEFS ?= $(HOLD_GROUPS_LEFS) $(HOLD_GROUPS_SLICE_VIEWS)/snoop_slice.lef
HOLD_GROUPS_TOP_LIBS ?= $(HOLD_GROUPS_CELL_LIBS) $(HOLD_GROUPS_SRAM_LIBS) $(HOLD_GROUPS_SLICE_VIEWS)/snoop_slice_ff.lib

.PHONY: hold-groups hold-groups-slice hold-groups-top hold-groups-bad

# Output name, the level's variables, its top module
define hold_groups_run
	mkdir -p $(HOLD_GROUPS_OUT)
	rm -f $(HOLD_GROUPS_OUT)/hold_groups_$(1).tsv $(HOLD_GROUPS_OUT)/hold_groups_$(1).txt
	HOLD_LEFS="$(HOLD_GROUPS_$(2)_LEFS)" HOLD_LIBS="$(HOLD_GROUPS_$(2)_LIBS)" \
		HOLD_NETLIST=$(HOLD_GROUPS_$(2)_NETLIST) HOLD_TOP=$(3) HOLD_DEF=$(HOLD_GROUPS_$(2)_DEF) \
		HOLD_SDC=$(HOLD_GROUPS_$(2)_SDC) HOLD_SPEF=$(HOLD_GROUPS_$(2)_SPEF) \
		HOLD_TABLE=$(HOLD_GROUPS_OUT)/hold_groups_$(1).tsv \
		$(HOLD_GROUPS_EXE) -no_init -exit -threads $(HOLD_GROUPS_THREADS) scripts/hold_groups.tcl \
		> $(HOLD_GROUPS_OUT)/hold_groups_$(1).log 2>&1 \
		&& grep -q '^HOLD_GROUPS' $(HOLD_GROUPS_OUT)/hold_groups_$(1).log \
		|| { tail -5 $(HOLD_GROUPS_OUT)/hold_groups_$(1).log; exit 1; }
	set -o pipefail; $(HOLD_GROUPS_PYTHON) scripts/hold_groups.py $(HOLD_GROUPS_OUT)/hold_groups_$(1).tsv \
		--name $(1) --out $(HOLD_GROUPS_OUT)/hold_groups_$(1).txt | tee $(HOLD_GROUPS_OUT)/hold_groups_$(1)_check.log
endef

hold-groups: hold-groups-slice hold-groups-top

hold-groups-slice:
	$(call hold_groups_run,slice,SLICE,snoop_slice)

hold-groups-top:
	$(call hold_groups_run,top,TOP,snoop_responder)

# A hold buffer in front of a flop whose clock the constraints never define
HOLD_GROUPS_BAD_LEFS := $(addprefix $(HOLD_GROUPS_PLATFORM)/lef/,asap7_tech_1x_201209.lef \
	asap7sc7p5t_28_R_1x_220121a.lef)
HOLD_GROUPS_BAD_LIBS := $(addprefix $(HOLD_GROUPS_NLDM)/asap7sc7p5t_,INVBUF_RVT_FF_nldm_220122.lib.gz \
	SEQ_RVT_FF_nldm_220123.lib)

hold-groups-bad:
	mkdir -p $(HOLD_GROUPS_OUT)
	rm -f $(HOLD_GROUPS_OUT)/hold_groups_bad.tsv
	HOLD_LEFS="$(HOLD_GROUPS_BAD_LEFS)" HOLD_LIBS="$(HOLD_GROUPS_BAD_LIBS)" HOLD_NETLIST=$(HOLD_GROUPS_BAD)/netlist.v \
		HOLD_TOP=hold_groups_bad HOLD_DEF= HOLD_SDC=$(HOLD_GROUPS_BAD)/constraints.sdc \
		HOLD_SPEF=$(HOLD_GROUPS_BAD)/parasitics.spef HOLD_TABLE=$(HOLD_GROUPS_OUT)/hold_groups_bad.tsv \
		$(HOLD_GROUPS_EXE) -no_init -exit -threads 1 scripts/hold_groups.tcl \
		> $(HOLD_GROUPS_OUT)/hold_groups_bad_run.log 2>&1 \
		|| { tail -5 $(HOLD_GROUPS_OUT)/hold_groups_bad_run.log; exit 1; }
	! $(HOLD_GROUPS_PYTHON) scripts/hold_groups.py $(HOLD_GROUPS_OUT)/hold_groups_bad.tsv --name hold_groups_bad \
		--out $(HOLD_GROUPS_OUT)/hold_groups_bad.txt > $(HOLD_GROUPS_OUT)/hold_groups_bad.log 2>&1
	$(call bad_case,$(HOLD_GROUPS_OUT)/hold_groups_bad.log,^FAIL hold_groups_bad: 1 of 2 hold buffers on no timed,3,1)
