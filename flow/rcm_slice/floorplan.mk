# Slice floorplan: outline from the synthesized area for 63% after placement
export DIE_AREA = 0 0 133.38 133.38
export CORE_AREA = 1.08 1.08 132.30 132.30
export POST_FLOORPLAN_TCL = $(ROOT)/flow/scripts/slice_floorplan.tcl
export IO_CONSTRAINTS = $(ROOT)/flow/scripts/slice_pins.tcl
export MACRO_PLACEMENT_TCL = $(ROOT)/flow/scripts/slice_macros.tcl
# Rows stop 1.89 um beside each SRAM, so that every row end lies just past a pair of M5 straps
# (see slice_grid.tcl)
export MACRO_ROWS_HALO_X = 1.89
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(ROOT)/flow/scripts/slice_grid.tcl

# Routing layers: the slice ends at M6, which carries its supply pins
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
