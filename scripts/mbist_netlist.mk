# Memory test on the final netlists of both levels, and the stuck bit that it must name

MBIST_OUT := build/mbist_netlist
MBIST_RUN = $(CHECK_PYTHON) scripts/mbist_netlist.py --out $(MBIST_OUT)/sim
MBIST_SOURCES = $(CHECK_TOP_NETLIST) $(CHECK_SLICE_NETLIST) $(CHECK_SRAM_MODELS)
MBIST_HARNESS := tests/mbist_netlist/mbist_netlist_tb.sv

.PHONY: check-mbist-netlist check-mbist-netlist-bad

check-mbist-netlist: $(CHECK_TOP_NETLIST) $(CHECK_SLICE_NETLIST)
	mkdir -p $(MBIST_OUT)
	set -o pipefail; $(MBIST_RUN) $(MBIST_SOURCES) --harness $(MBIST_HARNESS) --top mbist_netlist_tb \
		--name responder_netlist | tee $(MBIST_OUT)/responder_netlist.log

# Bit 131 of word 45 stuck at 0 in the write-back SRAM of slice 5, which is MBIST bit 10
check-mbist-netlist-bad: $(CHECK_TOP_NETLIST) $(CHECK_SLICE_NETLIST)
	mkdir -p $(MBIST_OUT)
	! $(MBIST_RUN) $(MBIST_SOURCES) --harness $(MBIST_HARNESS) tests/cases/mbist_stuck/mbist_stuck_tb.sv \
		--top mbist_stuck_tb --name stuck_bit > $(MBIST_OUT)/stuck_bit.log 2>&1
	$(call bad_case,$(MBIST_OUT)/stuck_bit.log,^FAIL stuck_bit: MBIST reads 00000400 (failing memories: slice 5 write-back SRAM)$$,14,4)
