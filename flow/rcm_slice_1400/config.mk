# Slice settings of the 1.4 GHz grade: those of the 1.2 GHz slice (the same floorplan, pins, macro
# placement, grid and scan), with the grade's netlist, constraints and timing settings
GRADE_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(GRADE_HOME)/flow/rcm_slice/config.mk

export DESIGN_NICKNAME = rcm_slice_1400
export VERILOG_FILES = $(GRADE_HOME)/build/rcm_slice_1400/synth/rcm_slice.v
export SDC_FILE = $(GRADE_HOME)/constraints/1400/rcm_slice_flow.sdc
