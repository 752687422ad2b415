# Slice flow settings, by stage
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = rcm_slice
export DESIGN_NICKNAME = rcm_slice
export PLATFORM = asap7

# Synthesis runs ahead of the flow, which takes its netlist and these constraints
export VERILOG_FILES = $(ROOT)/build/rcm_slice/synth/rcm_slice.v
export SDC_FILE = $(ROOT)/constraints/rcm_slice_flow.sdc

# Libraries: LVT gives the flops and clock buffers, SLVT and RVT the rest
export ASAP7_USE_VT = LVT SLVT RVT
export CORNER = WC
export SRAM_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export ADDITIONAL_LEFS = $(SRAM_LEFS)
export ADDITIONAL_LIBS = $(SRAM_LIBS)

# Repair at both corners, SRAM views last in each
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS)

# Floorplan: outline from the synthesized area for 63% after placement
export DIE_AREA = 0 0 122.04 123.12
export CORE_AREA = 1.08 1.08 120.96 122.04
export POST_FLOORPLAN_TCL = $(ROOT)/flow/scripts/slice_floorplan.tcl
export IO_CONSTRAINTS = $(ROOT)/flow/scripts/slice_pins.tcl
export MACRO_PLACEMENT_TCL = $(ROOT)/flow/scripts/slice_macros.tcl
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(ROOT)/flow/scripts/slice_grid.tcl

# Routing layers: the slice ends at M6, which carries its supply pins
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY = 0.70
export POST_GLOBAL_PLACE_TCL = $(ROOT)/flow/scripts/slice_place.tcl

# Timing repair
export HOLD_SLACK_MARGIN = 10
export SKIP_REPORT_METRICS = 1
