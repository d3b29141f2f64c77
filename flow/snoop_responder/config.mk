# Top level: eight hardened slices along a horizontal spine
export PLATFORM         = asap7
export DESIGN_NAME      = snoop_responder
export DESIGN_NICKNAME  = snoop_responder

TOP_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_SCRIPTS := $(TOP_ROOT)/flow/scripts

# Netlist and constraints from synthesis, slice views from its placed or routed database
export TOP_NETLIST     ?= $(TOP_ROOT)/build/snoop_responder/synth/snoop_responder.v
export SDC_FILE        ?= $(TOP_ROOT)/constraints/snoop_responder.sdc
export SYNTH_NETLIST_FILES = $(TOP_NETLIST)
export TOP_SLICE_VIEWS ?= $(TOP_ROOT)/build/snoop_responder/slice_views

# Cells and corners
export ASAP7_USE_VT   ?= RVT LVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
export ADDITIONAL_LEFS = $(TOP_SLICE_VIEWS)/snoop_slice.lef
export ADDITIONAL_LIBS = $(TOP_SLICE_VIEWS)/snoop_slice_ss.lib
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(TOP_SLICE_VIEWS)/snoop_slice_ss.lib
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(TOP_SLICE_VIEWS)/snoop_slice_ff.lib

# Outline, derived from the slice master in top_outline.tcl
export TOP_SLICE_MASTER = snoop_slice
export TOP_CHANNEL      = 12
export TOP_EDGE_MARGIN  = 10
# A 40 um spine left global routing 24,000 tracks over on M2, M4 and M6, the spine's only
# east-west layers; 49 um gave every track that the spine needs. The slice is shaped for this
# spine, so the top keeps its 1.4 aspect.
export TOP_SPINE        = 50
export TOP_ASPECT       = 1.4
export PRE_FLOORPLAN_TCL   = $(TOP_SCRIPTS)/top_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(TOP_SCRIPTS)/top_macros.tcl

# Rows stay out of the channels and the side margins, so no short row lacks a tap
export MACRO_ROWS_HALO_X = $(TOP_EDGE_MARGIN)
export MACRO_ROWS_HALO_Y = 1.08

# Scan flops after the floorplan, by the slice's swap. The top's own chains take the last
# ports, after the slices' 144.
export POST_FLOORPLAN_TCL = $(TOP_SCRIPTS)/scan_swap.tcl
export SCAN_CHAIN_MAX     = 550
export TOP_SCAN_FIRST     = 144
export TOP_SCAN_CHAINS    = 12

# Pins on the spine's ends and on the north and south edges
export PRE_IO_PLACEMENT_TCL = $(TOP_SCRIPTS)/top_pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7

# Power grid up to the bump layer
export PDN_TCL = $(TOP_SCRIPTS)/top_pdn.tcl

# Routing layers: signals to M7, M8 and M9 for power
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY         = 0.50
export GPL_TIMING_DRIVEN     = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_SCRIPTS)/top_scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_SCRIPTS)/top_enables.tcl
export PRE_RESIZE_TCL        = $(TOP_SCRIPTS)/top_test_unbuffer.tcl
export POST_RESIZE_TCL       = $(TOP_SCRIPTS)/top_repair.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_SCRIPTS)/top_place_report.tcl

# Clock tree, then repair of both corners against port budgets taken from the built tree.
# The flow unsets SDC_FILE by then, so the constraints go under a name of their own.
export TOP_FLOW_SDC           = $(SDC_FILE)
export PRE_CTS_TCL            = $(TOP_SCRIPTS)/top_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(TOP_SCRIPTS)/top_cts_repair.tcl
export HOLD_SLACK_MARGIN     ?= 5

# Routing
export POST_GLOBAL_ROUTE_TCL  = $(TOP_SCRIPTS)/top_global_route.tcl
export TOP_PORT_BUFFER        = BUFx4_ASAP7_75t_R
export POST_DETAIL_ROUTE_TCL  = $(TOP_SCRIPTS)/top_route_report.tcl
export MAX_REPAIR_ANTENNAS_ITER_DRT ?= 3

# GDS: the slice's own GDS once it exists; the fakeram macros have none and stay empty
export TOP_SLICE_GDS ?=
ifneq ($(strip $(TOP_SLICE_GDS)),)
export ADDITIONAL_GDS  = $(TOP_SLICE_GDS)
export GDS_ALLOW_EMPTY = fakeram.*
else
export GDS_ALLOW_EMPTY = fakeram.*|$(TOP_SLICE_MASTER)
endif

# Drop analysis in the final report needs a resistance on M8 and M9
export PRE_FINAL_REPORT_TCL  = $(TOP_SCRIPTS)/top_layer_rc.tcl
export POST_FINAL_REPORT_TCL = $(TOP_SCRIPTS)/top_final_report.tcl
export TOP_POWER_SOURCES    ?= $(TOP_ROOT)/build/snoop_responder/pnr/power_sources.csv
