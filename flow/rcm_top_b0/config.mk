# Top settings of revision B0: those of revision A0's top (release 1.1's die, pins, bumps, slice
# placement and grid, the revision ties and the spare groups), with B0's netlist, its flow
# constraints and B0's slices. The core reset's three flops with asynchronous set and clear have no
# scan twin and stay out of the chains, as in revision A1.
REVISION_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(REVISION_HOME)/flow/rcm_top_a0/config.mk
SLICE_VIEWS := $(REVISION_HOME)/build/rcm_slice_b0/out

export DESIGN_NICKNAME = rcm_top_b0
export VERILOG_FILES = $(REVISION_HOME)/build/rcm_top_b0/synth/rcm_top.v
export SDC_FILE = $(REVISION_HOME)/constraints/revision_b/rcm_top_b0_flow.sdc
export POST_GLOBAL_PLACE_TCL = $(REVISION_HOME)/flow/scripts/b0/top_place.tcl

# The core reset's flops with asynchronous set and clear: the scan flops have no asynchronous pins,
# so in scan_mode the logic sees the synchronizer beside them, whose flops are in the chains
export SCAN_UNSCANNED = {u_core_reset.stage0$$_DFF_PN0_} {u_core_reset.stage1$$_DFF_PN1_} {u_core_reset.reset_q$$_DFF_PN0_}
