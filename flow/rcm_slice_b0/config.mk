# Slice settings of revision B0: those of revision A0's slice (the 1.2 GHz slice's floorplan, pins,
# macro placement, grid and scan, with the spare groups), with B0's netlist
REVISION_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(REVISION_HOME)/flow/rcm_slice_a0/config.mk

export DESIGN_NICKNAME = rcm_slice_b0
export VERILOG_FILES = $(REVISION_HOME)/build/rcm_slice_b0/synth/rcm_slice.v
