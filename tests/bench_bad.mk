# Bad copies of the RTL, each with the bench run that must fail on it
BENCH_BAD_OUT := build/bench_bad
BENCH_BAD_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_BAD_SIMULATE = $(subst {top},snoop_tb,$(subst {files},tb/files.f $(BENCH_BAD_CELLS),$(CHECK_SIMULATE)))
BENCH_BAD_DATA := D2H Data UQID [0-9a-f]* chunk [01] (line [0-9a-f]*): expected [0-9a-f]*, seen

# A failing run still ends with status 0, so the run passes only on its own BENCH FAIL line and
# the error it must report. A run that crashes or stops early has neither.
define bench_bad_case
	rm -rf $(BENCH_BAD_OUT)/$(1)
	mkdir -p $(BENCH_BAD_OUT)/$(1)
	cp -r rtl tb sim $(BENCH_BAD_OUT)/$(1)/
	patch -p1 -F 0 --no-backup-if-mismatch -d $(BENCH_BAD_OUT)/$(1) < tests/cases/$(1).patch \
		> $(BENCH_BAD_OUT)/$(1)/bad.log
	! grep -q "offset\|fuzz" $(BENCH_BAD_OUT)/$(1)/bad.log
	cd $(BENCH_BAD_OUT)/$(1) && $(BENCH_BAD_SIMULATE) +test=$(2) +period_ns=1 > $(2).log 2>&1 || true
	grep "^BENCH FAIL [0-9]* errors in test $(2)$$" $(BENCH_BAD_OUT)/$(1)/$(2).log
	grep -m 1 "^BENCH ERROR .*$(3)" $(BENCH_BAD_OUT)/$(1)/$(2).log
endef

# The last-beat case: no line-word forwarding, a release that does not wait for the forward's
# read, and a read started with one beat still unwritten
.PHONY: bench-bad

bench-bad:
	$(call bench_bad_case,last_beat_forward_off,latency,$(BENCH_BAD_DATA))
	$(call bench_bad_case,last_beat_release_unblocked,directed,$(BENCH_BAD_DATA))
	$(call bench_bad_case,last_beat_ready_one_beat,wake,$(BENCH_BAD_DATA))
