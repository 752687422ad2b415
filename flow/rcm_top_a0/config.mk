# Top settings of revision A0: those of release 1.1's top (the same die, pins, bumps, slice
# placement and grid), with the revision's netlist, its flow constraints with the margins that
# revision A1 needs, the A0 slices, and the spare groups and revision ties inserted after global
# placement (flow/scripts/a0/top_place.tcl)
REVISION_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SLICE_VIEWS := $(REVISION_HOME)/build/rcm_slice_a0/out
include $(REVISION_HOME)/flow/rcm_top/config.mk

export DESIGN_NICKNAME = rcm_top_a0
export VERILOG_FILES = $(REVISION_HOME)/build/rcm_top_a0/synth/rcm_top.v
export SDC_FILE = $(REVISION_HOME)/constraints/revision_a/rcm_top_a0_flow.sdc
export POST_GLOBAL_PLACE_TCL = $(REVISION_HOME)/flow/scripts/a0/top_place.tcl
export FOOTPRINT_TCL = $(REVISION_HOME)/flow/scripts/a0/top_pins.tcl
