# Power of the sign-off power runs by unit, cell class and register group
POWER_GROUPS_OUT := build/power_groups
POWER_GROUPS_RUNS ?= build/signoff/power
POWER_GROUPS_PYTHON ?= python3 -B
POWER_GROUPS_BAD := tests/cases/power_groups_bad

power_group_runs = $(foreach load,full quarter idle,$(POWER_GROUPS_RUNS)/$(1)_$(load))

.PHONY: power-groups power-groups-bad

# The three runs of a level share one layout, so the full-load run's database gives the connections
$(POWER_GROUPS_OUT)/%_connectivity.tsv: $(POWER_GROUPS_RUNS)/%_full/layout/final.odb scripts/power_connectivity.tcl
	mkdir -p $(POWER_GROUPS_OUT)
	rm -f $@ $@.part
	POWER_ODB=$< CONNECTIVITY=$@.part openroad -no_init -exit scripts/power_connectivity.tcl \
		> $(POWER_GROUPS_OUT)/$*_connectivity.log 2>&1 \
		&& grep -q '^CONNECTIVITY' $(POWER_GROUPS_OUT)/$*_connectivity.log \
		|| { tail -5 $(POWER_GROUPS_OUT)/$*_connectivity.log; exit 1; }
	mv $@.part $@

power-groups: $(POWER_GROUPS_OUT)/slice_connectivity.tsv $(POWER_GROUPS_OUT)/top_connectivity.tsv
	set -o pipefail; $(POWER_GROUPS_PYTHON) scripts/power_groups.py \
		--level slice 8 $(POWER_GROUPS_OUT)/slice_connectivity.tsv $(call power_group_runs,slice) \
		--level top 1 $(POWER_GROUPS_OUT)/top_connectivity.tsv $(call power_group_runs,top) \
		--out $(POWER_GROUPS_OUT) | tee $(POWER_GROUPS_OUT)/power_groups.log

# A pin without activity at quarter load, and idle totals 5% above the classes
power-groups-bad:
	mkdir -p $(POWER_GROUPS_OUT)
	! $(POWER_GROUPS_PYTHON) scripts/power_groups.py --level slice 1 $(POWER_GROUPS_BAD)/connectivity.tsv \
		$(POWER_GROUPS_BAD)/full $(POWER_GROUPS_BAD)/quarter $(POWER_GROUPS_BAD)/idle \
		--out $(POWER_GROUPS_OUT)/bad > $(POWER_GROUPS_OUT)/bad.log 2>&1
	grep -q "^FAIL slice idle: clock 0.0060 against 0.0063 mW" $(POWER_GROUPS_OUT)/bad.log
	$(call bad_case,$(POWER_GROUPS_OUT)/bad.log,^FAIL slice quarter: no activity on 1 of 35 pins,10,2)
