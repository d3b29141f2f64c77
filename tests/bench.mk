# Benches of our own beside the locked one, each run on rtl/ and on a broken copy of it

# CHECK_SIMULATE is the simulator command from the tools, with {files} and {top} filled in here
PULL_PORT_OUT ?= build/bench_pull_port
PULL_PORT_RTL ?= rtl
PULL_PORT_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
PULL_PORT_PATCH ?= tests/cases/flag_gate_messages_only.patch

.PHONY: bench-pull-port bench-pull-port-bad

# The bench on an RTL folder, into a run folder. The RTL list is the locked bench's, so that a new
# RTL file needs no second entry. A run that hangs is stopped after ten minutes.
define pull_port_run
	mkdir -p $(2)
	{ grep -E '^(rtl|sim)/' tb/files.f | sed "s#^rtl/#$(1)/#"; cat tests/bench/files.f; echo $(PULL_PORT_CELLS); } \
		> $(2)/files.f
	timeout 600 $(subst {top},pull_port_tb,$(subst {files},$(2)/files.f,$(CHECK_SIMULATE))) +seed=1 \
		> $(2)/run.log 2>&1; echo $$? > $(2)/status
	grep -E "^(FIGURE|BENCH (PASS|FAIL))" $(2)/run.log || true
endef

bench-pull-port:
	rm -rf $(PULL_PORT_OUT)/pass
	$(call pull_port_run,$(PULL_PORT_RTL),$(PULL_PORT_OUT)/pass)
	grep -qx 0 $(PULL_PORT_OUT)/pass/status
	grep -qx "BENCH PASS" $(PULL_PORT_OUT)/pass/run.log
	! grep -q "^BENCH FAIL" $(PULL_PORT_OUT)/pass/run.log

# Flag gates opened by the entry's own messages only. The patch must apply exactly, and the run
# must fail first on a snoop, line or release that never comes, or on its cycle budget.
bench-pull-port-bad:
	rm -rf $(PULL_PORT_OUT)/bad
	mkdir -p $(PULL_PORT_OUT)/bad
	cp -r $(PULL_PORT_RTL) $(PULL_PORT_OUT)/bad/rtl
	patch -d $(PULL_PORT_OUT)/bad -p1 --fuzz=0 --no-backup-if-mismatch < $(PULL_PORT_PATCH) \
		> $(PULL_PORT_OUT)/bad/patch.log
	! grep -E "offset|fuzz" $(PULL_PORT_OUT)/bad/patch.log
	$(call pull_port_run,$(PULL_PORT_OUT)/bad/rtl,$(PULL_PORT_OUT)/bad)
	grep -q "^BENCH FAIL" $(PULL_PORT_OUT)/bad/run.log
	grep -m 1 "^BENCH ERROR" $(PULL_PORT_OUT)/bad/run.log | grep -E "cycle [0-9]+: (stuck|time-out): "

# The survivors' bench: the stale entry case at every queue place of every slice
SURVIVORS_OUT ?= build/bench_survivors
SURVIVORS_RTL ?= rtl

# Each patch with the place that its first error must name
SURVIVORS_KILLS = survivor_queue_entry9:9 survivor_queue_fields7:7 survivor_queue_update15:15

.PHONY: bench-survivors bench-survivors-bad

define survivors_run
	mkdir -p $(2)
	{ echo +define+PLACE_PROBES; grep -E '^(rtl|sim)/' tb/files.f | sed "s#^rtl/#$(1)/#"; \
		grep -E '^tb/' tests/bench/files.f; echo tests/bench/survivors_tb.sv; echo $(PULL_PORT_CELLS); } > $(2)/files.f
	timeout 300 $(subst {top},survivors_tb,$(subst {files},$(2)/files.f,$(CHECK_SIMULATE))) +test=stale_entry \
		> $(2)/run.log 2>&1; echo $$? > $(2)/status
	grep -E "^(FIGURE|BENCH (PASS|FAIL))" $(2)/run.log || true
endef

bench-survivors:
	rm -rf $(SURVIVORS_OUT)/pass
	$(call survivors_run,$(SURVIVORS_RTL),$(SURVIVORS_OUT)/pass)
	grep -qx 0 $(SURVIVORS_OUT)/pass/status
	grep -qx "BENCH PASS" $(SURVIVORS_OUT)/pass/run.log
	! grep -q "^BENCH \(FAIL\|ERROR\)" $(SURVIVORS_OUT)/pass/run.log

# Each mutant's patch must apply exactly, and its run must fail first on a late answer at the
# mutated place
define survivors_bad
	rm -rf $(SURVIVORS_OUT)/$(1)
	mkdir -p $(SURVIVORS_OUT)/$(1)
	cp -r $(SURVIVORS_RTL) $(SURVIVORS_OUT)/$(1)/rtl
	patch -d $(SURVIVORS_OUT)/$(1) -p1 --fuzz=0 --no-backup-if-mismatch < tests/mutants/$(1).patch \
		> $(SURVIVORS_OUT)/$(1)/patch.log
	! grep -E "offset|fuzz" $(SURVIVORS_OUT)/$(1)/patch.log
	$(call survivors_run,$(SURVIVORS_OUT)/$(1)/rtl,$(SURVIVORS_OUT)/$(1))
	grep -q "^BENCH FAIL" $(SURVIVORS_OUT)/$(1)/run.log
	grep -m 1 "^BENCH ERROR" $(SURVIVORS_OUT)/$(1)/run.log \
		| grep -E "^BENCH ERROR stale_entry slice 0 place $(2): cycle [0-9]+: late: "

endef

bench-survivors-bad:
	$(foreach kill,$(SURVIVORS_KILLS),$(call survivors_bad,$(word 1,$(subst :, ,$(kill))),$(word 2,$(subst :, ,$(kill)))))

# The starvation bench: a line, pull or release of one slice behind the same slice's churn
STARVATION_OUT ?= build/bench_starvation
STARVATION_RTL ?= rtl

# Each patch with the test that must fail first on it
STARVATION_KILLS = starve_port_reads_first:port starve_pull_lowest_first:pull \
	starve_release_lowest_first:release

.PHONY: bench-starvation bench-starvation-bad

define starvation_run
	mkdir -p $(2)
	{ grep -E '^(rtl|sim)/' tb/files.f | sed "s#^rtl/#$(1)/#"; grep -E '^tb/' tests/bench/files.f; \
		echo tests/bench/starvation_tb.sv; echo $(PULL_PORT_CELLS); } > $(2)/files.f
	timeout 300 $(subst {top},starvation_tb,$(subst {files},$(2)/files.f,$(CHECK_SIMULATE))) +test=$(3) \
		> $(2)/run.log 2>&1; echo $$? > $(2)/status
	grep -E "^(FIGURE|BENCH (PASS|FAIL))" $(2)/run.log || true
endef

bench-starvation:
	rm -rf $(STARVATION_OUT)/pass
	$(call starvation_run,$(STARVATION_RTL),$(STARVATION_OUT)/pass,all)
	grep -qx 0 $(STARVATION_OUT)/pass/status
	grep -qx "BENCH PASS" $(STARVATION_OUT)/pass/run.log
	! grep -q "^BENCH \(FAIL\|ERROR\)" $(STARVATION_OUT)/pass/run.log

# Each patch brings back one old choice. It must apply exactly, and the matching test must fail
# first on a wait past its bound or on its budget.
define starvation_bad
	rm -rf $(STARVATION_OUT)/$(1)
	mkdir -p $(STARVATION_OUT)/$(1)
	cp -r $(STARVATION_RTL) $(STARVATION_OUT)/$(1)/rtl
	patch -d $(STARVATION_OUT)/$(1) -p1 --fuzz=0 --no-backup-if-mismatch < tests/cases/$(1).patch \
		> $(STARVATION_OUT)/$(1)/patch.log
	! grep -E "offset|fuzz" $(STARVATION_OUT)/$(1)/patch.log
	$(call starvation_run,$(STARVATION_OUT)/$(1)/rtl,$(STARVATION_OUT)/$(1),$(2))
	grep -q "^BENCH FAIL" $(STARVATION_OUT)/$(1)/run.log
	grep -m 1 "^BENCH ERROR" $(STARVATION_OUT)/$(1)/run.log \
		| grep -E "^BENCH ERROR $(2): cycle [0-9]+: (wait|time-out): "

endef

bench-starvation-bad:
	$(foreach kill,$(STARVATION_KILLS),$(call starvation_bad,$(word 1,$(subst :, ,$(kill))),$(word 2,$(subst :, ,$(kill)))))
