# Slices by column: column c holds slice 2c below the spine and slice 2c+1 above it, mirrored
source [file join [file dirname [info script]] top_outline.tcl]

set slice_top_row [expr {$spine_top}]
for {set column 0} {$column < 4} {incr column} {
  set x [expr {$channel + $column * ($slice_width + $channel)}]
  place_macro -macro_name u_slice[expr {2 * $column}] -location [list $x $channel] -orientation R0
  place_macro -macro_name u_slice[expr {2 * $column + 1}] -location [list $x $slice_top_row] -orientation MX
}

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "rcm_slice"} {
    $inst setPlacementStatus FIRM
  }
}
