# Slice placement: scan chains stitched after global placement, setup repaired after detailed placement
export PLACE_DENSITY = 0.70
export POST_GLOBAL_PLACE_TCL = $(ROOT)/flow/scripts/slice_place.tcl
export POST_DETAIL_PLACE_TCL = $(ROOT)/flow/scripts/slice_place_repair.tcl
