# Snoop slice, the hardened partition

SLICE_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
FLOW_SCRIPTS := $(SLICE_HOME)/flow/scripts

export PLATFORM = asap7
export DESIGN_NAME = snoop_slice

# Tools and inputs
export OPENROAD_EXE = $(LAYOUT_EXE)
export SYNTH_NETLIST_FILES ?= $(SLICE_HOME)/build/snoop_slice/synth/snoop_slice.v
export SDC_FILE ?= $(SLICE_HOME)/constraints/snoop_slice.sdc

# Libraries
export ASAP7_USE_VT ?= RVT LVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(PLATFORM_DIR)/lef/fakeram_32x46.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_32x46.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# DFFHQx4 has no scan twin with the same output. The platform assigns this
# list after the design's settings, so it is overridden here.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Floorplan
# The outline is derived from the netlist for 54% starting utilization after the scan swap.
# SLICE_DIE, when given, holds a frozen outline instead.
export SLICE_UTILIZATION = 54
export SLICE_CORE_MARGIN = 1.08
export TOP_ASPECT = 1.4
export TOP_CHANNEL = 12
# The spine's east-west tracks need 50 um (see the top's settings)
export TOP_SPINE = 50
export TOP_EDGE_MARGIN = 10
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan.tcl
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/pin_placement.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl

# Macros
# Rows between the write-back SRAM and the pins: room for the request SRAM
# with both halos, and for the write-back pin registers
export SRAM_BAND = 15.12
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macro_placement.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# Power grid
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6

# Scan
export SCAN_CHAIN_MAX = 550
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl

# Placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.62
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/place_report.tcl

# Clock tree
# The tree is built below the root gate from low-Vt buffers, with its wires
# priced as M5, the middle of the clock layers. The tree builder may size the
# clock gates, which synthesis gives the smallest drive.
export SLICE_CLOCK_LAYER = M5
export CTS_ARGS = -max_skew 30 -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/slice_clock_tree.tcl

# Repair after the tree, with the port budgets measured on it
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/slice_tree_repair.tcl
export SLICE_SRAM_CLOCK_BUFFER = BUFx12f_ASAP7_75t_L
export SLICE_SDC_FILE ?= $(SDC_FILE)
export SLICE_SETUP_MARGIN = 10
export SLICE_HOLD_MARGIN = 15

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/slice_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/slice_routed_report.tcl

# Detailed route
export PRE_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/slice_fill.tcl

# Finish
export POST_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/slice_final.tcl
