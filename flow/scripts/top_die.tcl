# Die and core from the slice abstract, before the floorplan is initialized. The core stays a row
# height inside the die, so that no rail or strap reaches the edge and becomes a supply pin there.
source [file join [file dirname [info script]] top_outline.tcl]

set margin 1.08
set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
