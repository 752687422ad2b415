# Slice pins: all on the north edge, which faces the spine, on the vertical layers M5 and M3.
# West of the clock go the groups that lead west along the spine (fetches to the host, then
# events, context access, BIST, reset and scan); east of it the returns and the work for the
# engines at the east end.

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($units)}]
set edge [expr {[$die yMax] / double($units)}]
set middle [expr {$die_width / 2}]
set corner 2.0
set clock_gap 1.0

set west_groups {fetch_ ev_ cfg_ bist_ rst scan_}
set east_groups {ret_ work0_ work1_}

# Ports of each group, bits in index order
proc slice_ports {groups} {
  set names {}
  foreach group $groups {
    set members [lsort -dictionary [lmap port [get_ports $group*] { get_full_name $port }]]
    if {![llength $members]} {
      error "slice_pins: no port begins with $group"
    }
    lappend names {*}$members
  }
  return $names
}

# Evenly spread from one x to another, alternating M5 and M3
proc slice_spread {names from to edge} {
  set step [expr {($to - $from) / [llength $names]}]
  set x [expr {$from + $step / 2}]
  set layers {M5 M3}
  set index 0
  foreach name $names {
    place_pin -pin_name $name -layer [lindex $layers [expr {$index % 2}]] \
      -location [list $x $edge] -force_to_die_boundary
    set x [expr {$x + $step}]
    incr index
  }
}

place_pin -pin_name clk -layer M5 -location [list $middle $edge] -force_to_die_boundary
slice_spread [slice_ports $west_groups] $corner [expr {$middle - $clock_gap}] $edge
slice_spread [slice_ports $east_groups] [expr {$middle + $clock_gap}] [expr {$die_width - $corner}] $edge

# Every signal port must have been placed by now
set loose {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend loose [$bterm getName]
  }
}
if {[llength $loose]} {
  error "slice_pins: [llength $loose] ports left unplaced: [lrange $loose 0 9]"
}
