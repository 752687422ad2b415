# Top settings of revision A1: revision A0's top, whose routed layout the metal-only ECO changes
# (flow/scripts/a1/top_eco.tcl); the flow only extracts it, writes its netlist and merges its GDS,
# with A1's flow constraints
REVISION_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(REVISION_HOME)/flow/rcm_top_a0/config.mk

export DESIGN_NICKNAME = rcm_top_a1
export VERILOG_FILES = $(REVISION_HOME)/build/rcm_top_a1/synth/rcm_top.v
export SDC_FILE = $(REVISION_HOME)/build/eco/async_reset/constraints/rcm_top_flow.sdc
