# Die and core from the slice abstract, before the floorplan is initialized
source [file join [file dirname [info script]] top_outline.tcl]

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list 0 0 $die_width $die_height]
