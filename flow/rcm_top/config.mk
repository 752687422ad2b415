# Top level: eight hardened slices around the spine, on ASAP7
export DESIGN_NAME = rcm_top
export DESIGN_NICKNAME = rcm_top
export PLATFORM = asap7

TOP_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SLICE_VIEWS ?= $(TOP_HOME)/build/rcm_slice/out
export VERILOG_FILES = $(TOP_HOME)/build/rcm_top/synth/rcm_top.v
export SDC_FILE = $(TOP_HOME)/constraints/rcm_top_flow.sdc
export TOP_SDC = $(SDC_FILE)

# Libraries: the slow corner for synthesis and placement, the fast one for hold
export ASAP7_USE_VT = LVT SLVT RVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(SLICE_VIEWS)/rcm_slice.lef
export ADDITIONAL_GDS = $(SLICE_VIEWS)/rcm_slice.gds
export ADDITIONAL_LIBS = $(SLICE_VIEWS)/rcm_slice_slow.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_VIEWS)/rcm_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_VIEWS)/rcm_slice_fast.lib

# Floorplan: die from the slice abstract, 10 um channels and a 60 um spine. The slices take M6
# over themselves, so every east-west wire of the top runs on M2, M4 and M6 inside the spine. At
# 50 um its middle overflowed the global router's capacity by 2,100 tracks; at 60, with the rails
# lifted through M3 and M4 straps (top_grid.tcl), one to five gcell edges are a track over.
export TOP_CHANNEL = 10
export TOP_SPINE = 60
export PRE_FLOORPLAN_TCL = $(TOP_HOME)/flow/scripts/top_die.tcl
export POST_FLOORPLAN_TCL = $(TOP_HOME)/flow/scripts/top_floorplan.tcl
export FOOTPRINT_TCL = $(TOP_HOME)/flow/scripts/top_pins.tcl
export MACRO_PLACEMENT_TCL = $(TOP_HOME)/flow/scripts/top_macros.tcl
export TAPCELL_TCL = $(TOP_HOME)/flow/scripts/top_tapcell.tcl
export PDN_TCL = $(TOP_HOME)/flow/scripts/top_grid.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# Placement: the spine is five times the top's cell area. At the stock density of 0.6 its middle
# overflowed the global router's horizontal capacity; 0.35 spreads the cells along it and kept the
# placed slack within 13 ps, where 0.3 lost 67. The top's own chains are stitched after global
# placement, and setup is repaired after detailed placement.
export PLACE_DENSITY = 0.35
export POST_GLOBAL_PLACE_TCL = $(TOP_HOME)/flow/scripts/top_place.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_HOME)/flow/scripts/top_place_repair.tcl

# Tree: port budgets are set again from the built tree before timing repair, so the flow's own
# repair after the tree is skipped
export PRE_CTS_TCL = $(TOP_HOME)/flow/scripts/top_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_HOME)/flow/scripts/top_cts_repair.tcl

# Repair at both corners, with a small hold margin
export HOLD_SLACK_MARGIN = 10
export SKIP_REPORT_METRICS = 1

# Routing: signals up to M7, M8 and M9 for power only
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Final: the drop is judged by sign-off from the bumps (flow/rcm_top/bumps.csv). The flow's own
# analysis would feed each supply over all its M9 straps, the supply pins, which shows little.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
