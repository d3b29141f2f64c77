# The project's own checks, beside sign-off, and the bad case of each

# CHECK_SIMULATE is the simulator command, set with the tools. {files} is a file list and
# {top} the harness module.
CHECK_OUT := build/checks
CHECK_PYTHON ?= python3 -B
CHECK_RTL := rtl/snoop_pkg.sv $(filter-out rtl/snoop_pkg.sv,$(wildcard rtl/*.sv))
CHECK_SRAM_MODELS := sim/fakeram7_64x256.v sim/fakeram_32x46.v

# Final netlists of both levels
CHECK_TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v
CHECK_SLICE_NETLIST ?= build/snoop_slice/pnr/results/6_final.v

# Synthesized netlists of both levels
CHECK_SLICE_SYNTH ?= build/snoop_slice/synth/snoop_slice.v
CHECK_TOP_SYNTH ?= build/snoop_responder/synth/snoop_responder.v

# Routed layouts: the slice's, then the top's with the slice's LEF and netlist
CHECK_SLICE_DEF ?= build/snoop_slice/pnr/final.def
CHECK_TOP_DEF ?= $(TOP_RESULTS)/6_final.def
CHECK_SLICE_LEF ?= $(TOP_SLICE_VIEWS)/snoop_slice.lef

# Sign-off's power check on each workload, one folder a level and workload
CHECK_POWER_OUT := build/signoff/power
CHECK_SLICE_CONFIG ?= signoff/snoop_slice.toml
CHECK_TOP_CONFIG ?= signoff/snoop_responder.toml
POWER_WINDOW_full = -D power_run=test=workload -D power_from=workload_start_ns -D power_to=workload_end_ns
POWER_WINDOW_quarter = -D power_run=test=quarter -D power_from=quarter_start_ns -D power_to=quarter_end_ns
POWER_WINDOW_idle = -D power_run=test=idle -D power_from=idle_start_ns -D power_to=idle_end_ns
power_report = $(CHECK_POWER_OUT)/$(1)_$(2)/report.json

# A bad case must fail by its expected line and count, never by a crash. Its summary is
# reworded, since a plain 'N passed, N failed' with failures would read as a failing run.
bad_case = grep "^FAIL" $(1) && grep -q "$(2)" $(1) && awk '/^$(3) passed, $(4) failed$$/ \
	{ print "the bad case fails", $$3, "of", $$1 + $$3, "checks"; found = 1 } END { exit !found }' $(1)

CHECK_RESET = $(CHECK_PYTHON) scripts/check_reset.py --out $(CHECK_OUT)/reset
TOP_RESET_HARNESS = --harness tests/cases/reset_x/responder_reset_tb.sv --top responder_reset_tb
SLICE_RESET_HARNESS = --harness tests/cases/reset_x/slice_reset_tb.sv --top slice_reset_tb

.PHONY: checks checks-bad check-gating check-gating-bad check-reset check-reset-rtl \
	check-reset-netlist check-reset-slice-rtl check-reset-slice-netlist check-reset-bad \
	check-scan check-scan-slice check-scan-top check-scan-bad check-power check-power-bad bump-sources \
	check-bump-sources cell-classes cell-classes-bad check-wake-bad check-quarter-bad check-mutant-proof-bad \
	check-survivor-assertions-bad hold-recovery-bad

# The memory test's bad case runs on the final netlists, so it goes with the checks of the layouts
checks: check-gating check-reset check-scan check-power flat-timing check-mbist-netlist check-mbist-netlist-bad \
	check-bump-sources cell-classes equiv-release-top
checks-bad: check-gating-bad check-reset-bad check-scan-bad check-power-bad check-flat-timing-bad \
	check-views-bad power-groups-bad cell-classes-bad check-wake-bad check-quarter-bad check-mutant-proof-bad \
	check-survivor-assertions-bad hold-groups-bad power-reconcile-bad equiv-release-slice-bad \
	hold-recovery-bad

# Clock-gated flops over the whole block and SLVT cells at each level
check-gating: $(CHECK_TOP_NETLIST) $(CHECK_SLICE_NETLIST)
	mkdir -p $(CHECK_OUT)
	set -o pipefail; $(CHECK_PYTHON) scripts/check_gating.py $(CHECK_TOP_NETLIST) $(CHECK_SLICE_NETLIST) \
		--out $(CHECK_OUT)/gating | tee $(CHECK_OUT)/gating.log

check-gating-bad:
	mkdir -p $(CHECK_OUT)
	! $(CHECK_PYTHON) scripts/check_gating.py tests/cases/gating_bad/gating_bad.v \
		--out $(CHECK_OUT)/gating_bad > $(CHECK_OUT)/gating_bad.log 2>&1
	$(call bad_case,$(CHECK_OUT)/gating_bad.log,^FAIL gating_bad whole block: 3 of 5 flops,1,2)

# Four-state reset runs of the top and the slice, on RTL and on netlists
check-reset: check-reset-rtl check-reset-slice-rtl check-reset-slice-netlist check-reset-netlist

check-reset-rtl:
	mkdir -p $(CHECK_OUT)
	set -o pipefail; $(CHECK_RESET) $(CHECK_RTL) $(CHECK_SRAM_MODELS) $(TOP_RESET_HARNESS) \
		--name responder_rtl | tee $(CHECK_OUT)/reset_responder_rtl.log

check-reset-slice-rtl:
	mkdir -p $(CHECK_OUT)
	set -o pipefail; $(CHECK_RESET) $(CHECK_RTL) $(CHECK_SRAM_MODELS) $(SLICE_RESET_HARNESS) \
		--name slice_rtl | tee $(CHECK_OUT)/reset_slice_rtl.log

check-reset-slice-netlist: $(CHECK_SLICE_NETLIST)
	mkdir -p $(CHECK_OUT)
	set -o pipefail; $(CHECK_RESET) $(CHECK_SLICE_NETLIST) $(CHECK_SRAM_MODELS) $(SLICE_RESET_HARNESS) \
		--name slice_netlist | tee $(CHECK_OUT)/reset_slice_netlist.log

check-reset-netlist: $(CHECK_TOP_NETLIST) $(CHECK_SLICE_NETLIST)
	mkdir -p $(CHECK_OUT)
	set -o pipefail; $(CHECK_RESET) $(CHECK_TOP_NETLIST) $(CHECK_SLICE_NETLIST) $(CHECK_SRAM_MODELS) \
		$(TOP_RESET_HARNESS) --name responder_netlist | tee $(CHECK_OUT)/reset_responder_netlist.log

# A slice whose response valid has no reset
check-reset-bad:
	mkdir -p $(CHECK_OUT)
	! $(CHECK_RESET) tests/cases/reset_x_bad/snoop_slice.v $(SLICE_RESET_HARNESS) \
		--name slice_bad > $(CHECK_OUT)/reset_bad.log 2>&1
	$(call bad_case,$(CHECK_OUT)/reset_bad.log,^FAIL slice_bad: rsp_valid unknown,12,1)

# Scan shift through every chain of a stitched layout: its DEF, a name, block LEFs and netlists
define scan_run
	mkdir -p $(CHECK_OUT)/scan
	rm -f $(CHECK_OUT)/scan/$(2).v
	PLACED_DEF=$(1) NETLIST=$(CHECK_OUT)/scan/$(2).v EXTRA_LEFS="$(3)" \
		openroad -no_init -exit scripts/def_netlist.tcl > $(CHECK_OUT)/scan/$(2)_netlist.log 2>&1 \
		|| { tail -5 $(CHECK_OUT)/scan/$(2)_netlist.log; exit 1; }
	set -o pipefail; $(CHECK_PYTHON) scripts/check_scan.py $(CHECK_OUT)/scan/$(2).v $(4) \
		--models $(CHECK_SRAM_MODELS) --name $(2) --out $(CHECK_OUT)/scan | tee $(CHECK_OUT)/scan_$(2).log
endef

check-scan: check-scan-slice check-scan-top

check-scan-slice: $(CHECK_SLICE_DEF)
	$(call scan_run,$(CHECK_SLICE_DEF),slice_placed)

check-scan-top: $(CHECK_TOP_DEF) check-scan-slice
	$(call scan_run,$(CHECK_TOP_DEF),top_placed,$(CHECK_SLICE_LEF),$(CHECK_OUT)/scan/slice_placed.v)

# Two chains, one behind a clock gate that test mode leaves closed
check-scan-bad:
	mkdir -p $(CHECK_OUT)
	! $(CHECK_PYTHON) scripts/check_scan.py tests/cases/scan_bad/scan_bad.v --name scan_bad \
		--out $(CHECK_OUT)/scan_bad > $(CHECK_OUT)/scan_bad.log 2>&1
	$(call bad_case,$(CHECK_OUT)/scan_bad.log,^FAIL scan_bad chain 1: 2 flops,1,1)

# Idle and quarter-load power against full load. The slice's figures come from one copy in
# the top's bench, which spreads traffic evenly over the slices, and count eight times.
$(CHECK_POWER_OUT)/slice_%/report.json: $(CHECK_SLICE_DEF)
	$(SIGNOFF) run $(CHECK_SLICE_CONFIG) --only power $(POWER_WINDOW_$*) --out $(CHECK_POWER_OUT)/slice_$*

$(CHECK_POWER_OUT)/top_%/report.json: $(CHECK_TOP_DEF)
	$(SIGNOFF) run $(CHECK_TOP_CONFIG) --only power $(POWER_WINDOW_$*) --out $(CHECK_POWER_OUT)/top_$*

check-power: $(foreach level,slice top,$(foreach load,full quarter idle,$(call power_report,$(level),$(load))))
	mkdir -p $(CHECK_OUT)
	set -o pipefail; $(CHECK_PYTHON) scripts/check_power.py \
		--level slice 8 $(foreach load,full quarter idle,$(call power_report,slice,$(load))) \
		--level top 1 $(foreach load,full quarter idle,$(call power_report,top,$(load))) \
		| tee $(CHECK_OUT)/power.log

# Idle standard cells at 20% of full load
check-power-bad:
	mkdir -p $(CHECK_OUT)
	! $(CHECK_PYTHON) scripts/check_power.py --level top 1 tests/cases/power_bad/full.json \
		tests/cases/power_bad/quarter.json tests/cases/power_bad/idle.json \
		> $(CHECK_OUT)/power_bad.log 2>&1
	$(call bad_case,$(CHECK_OUT)/power_bad.log,^FAIL idle load: 20.0% of full load,1,1)

# The bumps' feed points for sign-off's IR check, written by the top's flow and committed, since
# sign-off reads them before any layout exists. The check fails when the layout's differ.
BUMP_SOURCES := signoff/snoop_responder.bumps.toml

bump-sources:
	cp $(TOP_PNR)/power_sources.toml $(BUMP_SOURCES)

check-bump-sources:
	cmp $(TOP_PNR)/power_sources.toml $(BUMP_SOURCES) \
		|| { echo "FAIL $(BUMP_SOURCES) differs from the layout's, run make bump-sources"; exit 1; }

# Placed cells of both levels by class, against their synthesized netlists
cell-classes:
	mkdir -p $(CHECK_OUT)
	set -o pipefail; $(CHECK_PYTHON) scripts/cell_classes.py \
		--level snoop_slice $(CHECK_SLICE_DEF) $(CHECK_SLICE_SYNTH) \
		--level snoop_responder $(CHECK_TOP_DEF) $(CHECK_TOP_SYNTH) \
		| tee $(CHECK_OUT)/cell_classes.log

# A layout whose component count disagrees with its section
cell-classes-bad:
	mkdir -p $(CHECK_OUT)
	! $(CHECK_PYTHON) scripts/cell_classes.py --level short tests/cases/cell_classes_bad/short.def \
		tests/cases/cell_classes_bad/short.v > $(CHECK_OUT)/cell_classes_bad.log 2>&1
	$(call bad_case,$(CHECK_OUT)/cell_classes_bad.log,^FAIL short: .* 2 components read,0,1)

# The wake run on a copy of the RTL whose write-back payload misses the waking edge
check-wake-bad:
	sh tests/wake_bad.sh

# The quarter run on a copy that drops every tenth hit must fail on its rates
check-quarter-bad:
	sh tests/quarter_bad.sh

# The sequential proof on a slice that resets one release credit short must find a difference
check-mutant-proof-bad:
	mkdir -p $(CHECK_OUT)
	! MUTANT_BUDGET_S=300 tools/mutant_proofs.sh lost_credit > $(CHECK_OUT)/mutant_proof_bad.log 2>&1
	grep "^lost_credit: not equivalent" $(CHECK_OUT)/mutant_proof_bad.log

# The assertions on the surviving mutants' arguments, each on a copy of the RTL that breaks it.
# The bench's random run must stop with that assertion's report first, and the proof of the first
# assertion must find a trace. That proof runs with k-induction, whose bounded base case finds the
# 7-step trace in seconds, where the default engine took from 9 to over 20 minutes.
SURVIVOR_BAD_OUT := build/survivors/bad

define survivor_bad_case
	rm -rf $(SURVIVOR_BAD_OUT)/$(1)
	mkdir -p $(SURVIVOR_BAD_OUT)/$(1)
	cp -r rtl $(SURVIVOR_BAD_OUT)/$(1)/rtl
	patch -s -d $(SURVIVOR_BAD_OUT)/$(1) -p1 < tests/cases/survivor_$(1).patch
	grep -q "$(1): assert property" $(SURVIVOR_BAD_OUT)/$(1)/rtl/*.sv
	sed "s#^rtl/#$(SURVIVOR_BAD_OUT)/$(1)/rtl/#" tb/files.f > $(SURVIVOR_BAD_OUT)/$(1)/files.f
	echo "$(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" >> $(SURVIVOR_BAD_OUT)/$(1)/files.f
	! $(subst {top},snoop_tb,$(subst {files},$(SURVIVOR_BAD_OUT)/$(1)/files.f,$(CHECK_SIMULATE))) \
		+test=random +seed=1 +period_ns=1 > $(SURVIVOR_BAD_OUT)/$(1)/random.log 2>&1
	grep -m 1 -E "^ERROR|BENCH ERROR" $(SURVIVOR_BAD_OUT)/$(1)/random.log | grep ": $(1): "
endef

check-survivor-assertions-bad:
	$(call survivor_bad_case,release_credit_out)
	$(call survivor_bad_case,read_behind_snoop)
	$(call survivor_bad_case,dirty_go_ends_entry)
	$(call survivor_bad_case,slot_pull_release_apart)
	mkdir -p $(CHECK_OUT)
	! SURVIVOR_ENGINE=smtbmc SURVIVOR_BUDGET_S=600 tools/survivor_proofs.sh release_credit_out \
		tests/cases/survivor_release_credit_out.patch > $(CHECK_OUT)/survivor_proof_bad.log 2>&1
	grep "^survivor_release_credit_out: counterexample" $(CHECK_OUT)/survivor_proof_bad.log

# Hold recovery of the routed top: on a small tree of hold buffers the choice must take out the two
# buffers that fit within the margins and buffer the one short input-port path, and the check of the
# changed layout must reject a table with a hold miss and one from a session that did not finish
HOLD_RECOVERY_BAD := tests/cases/hold_recovery
HOLD_RECOVERY_ARGS := --keep 15 --port-keep 25 --port-target 20

hold-recovery-bad:
	mkdir -p $(CHECK_OUT)/hold_recovery
	$(CHECK_PYTHON) scripts/hold_recovery.py --corner ff $(HOLD_RECOVERY_BAD)/before_ff.tsv \
		--corner ss $(HOLD_RECOVERY_BAD)/before_ss.tsv $(HOLD_RECOVERY_ARGS) --out $(CHECK_OUT)/hold_recovery \
		> $(CHECK_OUT)/hold_recovery/choice.log
	cmp $(CHECK_OUT)/hold_recovery/removed.txt $(HOLD_RECOVERY_BAD)/removed_expected.txt
	cmp $(CHECK_OUT)/hold_recovery/added.txt $(HOLD_RECOVERY_BAD)/added_expected.txt
	! $(CHECK_PYTHON) scripts/hold_recovery.py --corner ff $(HOLD_RECOVERY_BAD)/after_miss_ff.tsv \
		--corner ss $(HOLD_RECOVERY_BAD)/after_ss.tsv $(HOLD_RECOVERY_ARGS) > $(CHECK_OUT)/hold_recovery/miss.log 2>&1
	grep '^FAIL ff: a hold path misses by 2.10 ps' $(CHECK_OUT)/hold_recovery/miss.log
	! $(CHECK_PYTHON) scripts/hold_recovery.py --corner ff $(HOLD_RECOVERY_BAD)/after_ss.tsv \
		--corner ss $(HOLD_RECOVERY_BAD)/after_unfinished_ss.tsv $(HOLD_RECOVERY_ARGS) \
		> $(CHECK_OUT)/hold_recovery/unfinished.log 2>&1
	grep "^FAIL .*no 'done' line" $(CHECK_OUT)/hold_recovery/unfinished.log
