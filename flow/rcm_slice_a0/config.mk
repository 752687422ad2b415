# Slice settings of revision A0: those of the 1.2 GHz slice (the same floorplan, pins, macro
# placement, grid and scan), with the revision's netlist and the spare groups inserted after global
# placement (flow/scripts/a0/slice_place.tcl)
REVISION_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(REVISION_HOME)/flow/rcm_slice/config.mk

export DESIGN_NICKNAME = rcm_slice_a0
export VERILOG_FILES = $(REVISION_HOME)/build/rcm_slice_a0/synth/rcm_slice.v
export POST_GLOBAL_PLACE_TCL = $(REVISION_HOME)/flow/scripts/a0/slice_place.tcl
