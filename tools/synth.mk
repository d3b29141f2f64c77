# Synthesis and equivalence of both levels
SYNTH_RTL ?= rtl
SYNTH_SOURCES := $(wildcard $(SYNTH_RTL)/*.sv)
# The slice's netlist depends on its own modules only, so a change to the top's does not send the
# slice through synthesis and layout again
SLICE_SOURCES := $(wildcard $(addprefix $(SYNTH_RTL)/,snoop_pkg.sv clock_gate.sv snoop_slice.sv slice_*.sv sram_*.sv))
EQUIV_BUDGET_S ?= 3600

SLICE_SYNTH := build/snoop_slice/synth
TOP_SYNTH := build/snoop_responder/synth

.PHONY: synth-slice synth-top equiv-slice equiv-top equiv-slice-placed equiv-release-top

synth-slice: $(SLICE_SYNTH)/snoop_slice.v
synth-top: $(TOP_SYNTH)/snoop_responder.v

# The netlist goes first, so a run that stops later leaves no target behind.
$(SLICE_SYNTH)/snoop_slice.v: tools/synth.tcl constraints/snoop_slice.sdc $(SLICE_SOURCES)
	rm -f $@
	mkdir -p $(@D)
	gatesyn tools/synth.tcl snoop_slice $(@D) $(SYNTH_RTL) > $(@D)/synth.log 2>&1 \
		|| { rm -f $@; tail -20 $(@D)/synth.log; exit 1; }
	cat $(@D)/counts.txt

# The slice is a black box here, filled by its own netlist or layout, and timed by the slow view
# of its layout.
SLICE_TIMING_VIEW ?= $(CURDIR)/build/snoop_slice/pnr/views/snoop_slice_ss.lib

$(TOP_SYNTH)/snoop_responder.v: tools/synth.tcl constraints/snoop_responder.sdc $(SYNTH_SOURCES) $(SLICE_TIMING_VIEW)
	rm -f $@
	mkdir -p $(@D)
	SLICE_TIMING_VIEW=$(SLICE_TIMING_VIEW) gatesyn tools/synth.tcl snoop_responder $(@D) $(SYNTH_RTL) > $(@D)/synth.log 2>&1 \
		|| { rm -f $@; tail -20 $(@D)/synth.log; exit 1; }
	cat $(@D)/counts.txt

# Only an exit of 0 from the checker is a pass.
EQUIV = EQUIV_BUDGET_S=$(EQUIV_BUDGET_S) tools/equiv.sh

equiv-slice: $(SLICE_SYNTH)/snoop_slice.v
	$(EQUIV) snoop_slice $< $(SLICE_SYNTH)/hints build/snoop_slice/equiv $(SYNTH_RTL) \
		> build/snoop_slice/equiv.log 2>&1 || { tail -20 build/snoop_slice/equiv.log; exit 1; }
	grep Verdict build/snoop_slice/equiv.log

equiv-top: $(TOP_SYNTH)/snoop_responder.v
	$(EQUIV) snoop_responder $< $(TOP_SYNTH)/hints build/snoop_responder/equiv $(SYNTH_RTL) \
		> build/snoop_responder/equiv.log 2>&1 || { tail -20 build/snoop_responder/equiv.log; exit 1; }
	grep Verdict build/snoop_responder/equiv.log

# The placed slice, with its scan flops and stitched chains, against the same RTL
SLICE_PLACED ?= build/snoop_slice/pnr/placed.odb

equiv-slice-placed: $(SLICE_PLACED) $(SLICE_SYNTH)/snoop_slice.v
	DB=$(SLICE_PLACED) NETLIST=build/snoop_slice/placed.v laypnr -no_init -exit tools/placed_netlist.tcl \
		> build/snoop_slice/placed_netlist.log 2>&1 || { tail -20 build/snoop_slice/placed_netlist.log; exit 1; }
	$(EQUIV) snoop_slice build/snoop_slice/placed.v $(SLICE_SYNTH)/hints build/snoop_slice/equiv_placed $(SYNTH_RTL) \
		> build/snoop_slice/equiv_placed.log 2>&1 || { tail -20 build/snoop_slice/equiv_placed.log; exit 1; }
	grep Verdict build/snoop_slice/equiv_placed.log

# The slice's RTL against a release's, register by register, through a netlist of each. The
# golden is release 1.2 with the fair picks patched in, which change the slice's function.
RELEASE_BASE ?= 4fc4002
RELEASE_PATCH ?= tests/cases/release_fair_picks.patch
RELEASE_EQUIV := build/release_equiv
export RELEASE_PATCH

.PHONY: equiv-release-slice equiv-release-slice-bad

equiv-release-slice:
	mkdir -p $(RELEASE_EQUIV)
	EQUIV_BUDGET_S=$(EQUIV_BUDGET_S) tools/equiv_release.sh $(RELEASE_BASE) $(RELEASE_EQUIV) $(SYNTH_RTL) \
		> $(RELEASE_EQUIV)/equiv_release.log 2>&1 || { tail -20 $(RELEASE_EQUIV)/equiv_release.log; exit 1; }
	grep "equivalent, register by register" $(RELEASE_EQUIV)/equiv_release.log

# The slot flags' enable without the SRAM write terms must end in a difference (exit 1), not in
# no answer or a run that could not be made.
equiv-release-slice-bad:
	rm -rf $(RELEASE_EQUIV)/bad
	mkdir -p $(RELEASE_EQUIV)/bad
	cp -r $(SYNTH_RTL) $(RELEASE_EQUIV)/bad/rtl
	patch -p1 -F 0 --no-backup-if-mismatch -d $(RELEASE_EQUIV)/bad < tests/cases/flag_gate_messages_only.patch \
		> $(RELEASE_EQUIV)/bad/patch.log
	! grep -q "offset\|fuzz" $(RELEASE_EQUIV)/bad/patch.log
	EQUIV_BUDGET_S=600 tools/equiv_release.sh $(RELEASE_BASE) $(RELEASE_EQUIV)/bad $(RELEASE_EQUIV)/bad/rtl \
		> $(RELEASE_EQUIV)/bad/equiv_release.log 2>&1; \
		test $$? -eq 1 || { tail -20 $(RELEASE_EQUIV)/bad/equiv_release.log; exit 1; }
	grep "not equivalent" $(RELEASE_EQUIV)/bad/equiv_release.log

# The top of this release against release 1.2's RTL, each clock gate taken as its enable. The
# segmented write-back beat bus adds registers on the way to the columns, so the golden takes it
# from tests/cases/release_beat_bus.patch and the bench covers that part.
TOP_RELEASE_BASE ?= 4fc4002
TOP_RELEASE_GOLDEN ?= build/snoop_responder/release_golden
TOP_RELEASE_WORK ?= build/snoop_responder/equiv_release

equiv-release-top: $(TOP_SYNTH)/snoop_responder.v tests/cases/release_beat_bus.patch
	rm -rf $(TOP_RELEASE_GOLDEN)
	mkdir -p $(TOP_RELEASE_GOLDEN) $(dir $(TOP_RELEASE_WORK))
	git archive $(TOP_RELEASE_BASE) rtl | tar -x -C $(TOP_RELEASE_GOLDEN)
	patch -p1 -F 0 --no-backup-if-mismatch -d $(TOP_RELEASE_GOLDEN) < tests/cases/release_beat_bus.patch \
		> $(TOP_RELEASE_GOLDEN)/patch.log
	! grep -q "offset\|fuzz" $(TOP_RELEASE_GOLDEN)/patch.log
	$(EQUIV) snoop_responder $< $(TOP_SYNTH)/hints $(TOP_RELEASE_WORK) $(TOP_RELEASE_GOLDEN)/rtl \
		> $(TOP_RELEASE_WORK).log 2>&1 || { tail -20 $(TOP_RELEASE_WORK).log; exit 1; }
	grep Verdict $(TOP_RELEASE_WORK).log
