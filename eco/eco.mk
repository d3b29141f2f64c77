# Functional ECO sources: the locked RTL and the bench with the ECO's patches, in a copy
ECO_NAME ?= last_beat
ECO_DIR := eco/$(ECO_NAME)
ECO_PATCHES := $(sort $(wildcard $(ECO_DIR)/*.patch))
ECO_BUILD := build/eco/$(ECO_NAME)
ECO_SRC := $(ECO_BUILD)/src

.PHONY: eco-sources

eco-sources: $(ECO_SRC)/.applied

# Every patch applies in name order, with no offset or fuzz, or the copy is not made
$(ECO_SRC)/.applied: $(ECO_PATCHES) $(wildcard rtl/*.sv tb/*.sv tb/files.f sim/*.v)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb sim $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
		patch -p1 -F 0 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch > $(ECO_SRC)/patch.log \
			&& ! grep -q "offset\|fuzz" $(ECO_SRC)/patch.log \
			|| { cat $(ECO_SRC)/patch.log; rm -rf $(ECO_SRC); exit 1; }; \
	done
	touch $@
