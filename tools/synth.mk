# Synthesis and equivalence of both levels
SYNTH_RTL ?= rtl
SYNTH_SOURCES := $(wildcard $(SYNTH_RTL)/*.sv)
# The slice's netlist depends on its own modules only, so a change to the top's does not send the
# slice through synthesis and layout again
SLICE_SOURCES := $(wildcard $(addprefix $(SYNTH_RTL)/,snoop_pkg.sv clock_gate.sv snoop_slice.sv slice_*.sv sram_*.sv))
EQUIV_BUDGET_S ?= 3600

SLICE_SYNTH := build/snoop_slice/synth
TOP_SYNTH := build/snoop_responder/synth

.PHONY: synth-slice synth-top equiv-slice equiv-top equiv-slice-placed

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
