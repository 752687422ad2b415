# Top settings of the 1.4 GHz grade: those of the 1.2 GHz top (the same die, pins, bumps, slice
# placement and grid), with the grade's netlist, constraints and slice views
GRADE_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SLICE_VIEWS := $(GRADE_HOME)/build/rcm_slice_1400/out
include $(GRADE_HOME)/flow/rcm_top/config.mk

export DESIGN_NICKNAME = rcm_top_1400
export VERILOG_FILES = $(GRADE_HOME)/build/rcm_top_1400/synth/rcm_top.v
export SDC_FILE = $(GRADE_HOME)/constraints/1400/rcm_top_flow.sdc

# Setup repair aims 15 ps past the period at the grade: the top's signoff timing differed from the
# flow's by up to 19 ps at the 1.2 GHz grade (release 1.1, runs 044 and 047)
export SETUP_SLACK_MARGIN = 15
