# Bad copies of the ECO's sources, each with the run that must fail on it
ECO_BAD_OUT := build/eco/bench_bad
ECO_BAD_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
ECO_BAD_SIMULATE = $(subst {top},snoop_tb,$(subst {files},tb/files.f $(ECO_BAD_CELLS),$(CHECK_SIMULATE)))
ECO_BAD_DATA := D2H Data UQID [0-9a-f]* chunk [01] (line [0-9a-f]*): expected [0-9a-f]*, seen

# A failing run still ends with status 0, so the run passes only on its own BENCH FAIL line and
# the error it must report. A run that crashes or stops early has neither.
define eco_bench_bad_case
	rm -rf $(ECO_BAD_OUT)/$(1)
	mkdir -p $(ECO_BAD_OUT)
	cp -r $(ECO_SRC) $(ECO_BAD_OUT)/$(1)
	patch -p1 -F 0 --no-backup-if-mismatch -d $(ECO_BAD_OUT)/$(1) < tests/cases/$(1).patch \
		> $(ECO_BAD_OUT)/$(1)/bad.log
	! grep -q "offset\|fuzz" $(ECO_BAD_OUT)/$(1)/bad.log
	cd $(ECO_BAD_OUT)/$(1) && $(ECO_BAD_SIMULATE) +test=$(2) +period_ns=1 > $(2).log 2>&1 || true
	grep "^BENCH FAIL [0-9]* errors in test $(2)$$" $(ECO_BAD_OUT)/$(1)/$(2).log
	grep -m 1 "^BENCH ERROR .*$(3)" $(ECO_BAD_OUT)/$(1)/$(2).log
endef

.PHONY: eco-bench-bad

eco-bench-bad: eco-sources
	$(call eco_bench_bad_case,eco_forward_off,latency,$(ECO_BAD_DATA))
	$(call eco_bench_bad_case,eco_release_unblocked,directed,$(ECO_BAD_DATA))
	$(call eco_bench_bad_case,eco_ready_one_beat,wake,$(ECO_BAD_DATA))
