# Sign-off's power of both levels, split into standard cells, SRAM Liberty power and SRAM power for IR
POWER_RECONCILE_OUT := build/checks
POWER_RECONCILE_PYTHON ?= python3 -B
POWER_RECONCILE_BAD := tests/cases/power_reconcile_bad
POWER_RECONCILE_SLICE_LIMITS ?= signoff/snoop_slice.limits.toml
POWER_RECONCILE_TOP_LIMITS ?= signoff/snoop_responder.limits.toml

# Whole sign-off runs, and the full-load power runs. The reports are no prerequisites, so that a call
# never starts sign-off, and a missing one fails the script instead.
POWER_RECONCILE_SLICE ?= build/signoff/snoop_slice/report.json
POWER_RECONCILE_TOP ?= build/signoff/snoop_responder/report.json
POWER_RECONCILE_RUNS ?= build/signoff/power

.PHONY: power-reconcile power-reconcile-runs power-reconcile-bad

power-reconcile:
	mkdir -p $(POWER_RECONCILE_OUT)
	set -o pipefail; $(POWER_RECONCILE_PYTHON) scripts/power_reconcile.py \
		--level slice $(POWER_RECONCILE_SLICE) $(POWER_RECONCILE_SLICE_LIMITS) \
		--level top $(POWER_RECONCILE_TOP) $(POWER_RECONCILE_TOP_LIMITS) \
		| tee $(POWER_RECONCILE_OUT)/power_reconcile.log

power-reconcile-runs:
	mkdir -p $(POWER_RECONCILE_OUT)
	set -o pipefail; $(POWER_RECONCILE_PYTHON) scripts/power_reconcile.py \
		--level slice $(POWER_RECONCILE_RUNS)/slice_full/report.json $(POWER_RECONCILE_SLICE_LIMITS) \
		--level top $(POWER_RECONCILE_RUNS)/top_full/report.json $(POWER_RECONCILE_TOP_LIMITS) \
		| tee $(POWER_RECONCILE_OUT)/power_reconcile_runs.log

# A slice whose macro figure is 1 mW above its SRAMs' parts, and a top without power_mw
power-reconcile-bad:
	mkdir -p $(POWER_RECONCILE_OUT)
	! $(POWER_RECONCILE_PYTHON) scripts/power_reconcile.py \
		--level slice $(POWER_RECONCILE_BAD)/slice/report.json $(POWER_RECONCILE_BAD)/slice.limits.toml \
		--level top $(POWER_RECONCILE_BAD)/top/report.json $(POWER_RECONCILE_BAD)/top.limits.toml \
		> $(POWER_RECONCILE_OUT)/power_reconcile_bad.log 2>&1
	$(call bad_case,$(POWER_RECONCILE_OUT)/power_reconcile_bad.log,^FAIL slice: macros 11.9000 mW.* 10.9000 from,2,2)
