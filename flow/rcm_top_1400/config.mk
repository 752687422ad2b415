# Top settings of the 1.4 GHz grade: those of the 1.2 GHz top (the same die, pins, bumps, slice
# placement and grid), with the grade's netlist, constraints and slice views
GRADE_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SLICE_VIEWS := $(GRADE_HOME)/build/rcm_slice_1400/out
include $(GRADE_HOME)/flow/rcm_top/config.mk

export DESIGN_NICKNAME = rcm_top_1400
export VERILOG_FILES = $(GRADE_HOME)/build/rcm_top_1400/synth/rcm_top.v
export SDC_FILE = $(GRADE_HOME)/constraints/1400/rcm_top_flow.sdc

# Repair aims 25 ps past the period for setup and 15 ps for hold: sign-off read the grade's rst_n to
# scan_out paths 12 ps slower than the flow's final report, and its input hold at FF 2 ps worse
# (run 049)
export SETUP_SLACK_MARGIN = 25
export HOLD_SLACK_MARGIN = 15

# The grade's grid: the 1.2 GHz grade's with more M4 straps along the spine's edges
export PDN_TCL = $(GRADE_HOME)/flow/scripts/1400/top_grid.tcl
