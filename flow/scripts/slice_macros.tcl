# Slice SRAMs: the descriptor SRAM under the pin edge, the context SRAMs in the far corners,
# every SRAM with its pins turned to the logic in the middle

set block [ord::get_db_block]
set core [$block getCoreArea]
set units [$block getDbUnitsPerMicron]
set core_left [expr {[$core xMin] / double($units)}]
set core_right [expr {[$core xMax] / double($units)}]
set core_bottom [expr {[$core yMin] / double($units)}]
set core_top [expr {[$core yMax] / double($units)}]

# Instances by their master
proc slice_macro {block master_name pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "slice_macros: [llength $found] instances of $master_name match $pattern"
  }
  return [lindex $found 0]
}
set context_tx [slice_macro $block fakeram7_64x256 *ctx_tx*]
set context_rx [slice_macro $block fakeram7_64x256 *ctx_rx*]
set descriptors [slice_macro $block fakeram_256x128 *desc*]

# The macros' pins lie on their west edge; mirrored about y, they face east.
set context_width [expr {[[$context_tx getMaster] getWidth] / double($units)}]
set descriptor_width [expr {[[$descriptors getMaster] getWidth] / double($units)}]
set descriptor_height [expr {[[$descriptors getMaster] getHeight] / double($units)}]

# Context SRAMs flush with the south corners, so that no short rows are left beside them
place_macro -macro_name [$context_tx getName] -orientation MY \
  -location [list $core_left $core_bottom]
place_macro -macro_name [$context_rx getName] -orientation R0 \
  -location [list [expr {$core_right - $context_width}] $core_bottom]

# Descriptor SRAM in the middle, below a band of rows for the port registers; its pins
# face east, where the returns enter and the work leaves.
set port_band 13.5
set middle [expr {($core_left + $core_right) / 2}]
place_macro -macro_name [$descriptors getName] -orientation MY \
  -location [list [expr {$middle - $descriptor_width / 2}] \
    [expr {$core_top - $port_band - $descriptor_height}]]

foreach sram [list $context_tx $context_rx $descriptors] {
  $sram setPlacementStatus FIRM
  puts "slice_macros: [$sram getName] [[$sram getMaster] getName] [$sram getOrient] [$sram getLocation]"
}
