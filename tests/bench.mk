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
