# Slice flow settings; each stage's own are in the file of its name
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
export SKIP_REPORT_METRICS = 1

include $(ROOT)/flow/rcm_slice/floorplan.mk
include $(ROOT)/flow/rcm_slice/place.mk
include $(ROOT)/flow/rcm_slice/cts.mk
