# Top pins from the data flow: clock and host fabric at the west end of the spine, DMA engines at
# the east end, registers and regulator on the north edge above the middle of the spine, and scan
# chains on the north and south edges beyond the part of the die that each one serves
source [file join [file dirname [info script]] top_outline.tcl]

set block [ord::get_db_block]

proc ports_like {patterns} {
  set all [lmap term [[ord::get_db_block] getBTerms] {$term getName}]
  set names {}
  foreach pattern $patterns {
    foreach name [lsort -dictionary [lsearch -all -inline -glob $all $pattern]] {
      if {$name ni $names} {
        lappend names $name
      }
    }
  }
  return $names
}

proc on_track {layer_name coordinate axis} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {$axis eq "x"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  set units [ord::microns_to_dbu $coordinate]
  return [ord::dbu_to_microns [expr {$origin + round(double($units - $origin) / $step) * $step}]]
}

# Spread ports evenly from one point to another along an edge, alternating layers
proc place_ports {ports edge from to layers} {
  set count [llength $ports]
  set step [expr {$count > 1 ? ($to - $from) / ($count - 1.0) : 0}]
  set die [[ord::get_db_block] getDieArea]
  set die_width [ord::dbu_to_microns [$die xMax]]
  set die_height [ord::dbu_to_microns [$die yMax]]
  set depth 0.4
  set index 0
  foreach port $ports {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set width [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
    set along [expr {$from + $index * $step}]
    switch $edge {
      west  { set location [list 0 [on_track $layer $along y]]; set size [list $depth $width] }
      east  { set location [list $die_width [on_track $layer $along y]]; set size [list $depth $width] }
      north { set location [list [on_track $layer $along x] $die_height]; set size [list $width $depth] }
      south { set location [list [on_track $layer $along x] 0]; set size [list $width $depth] }
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

# Clock at mid-west, on the spine's axis
set clock_y [on_track M6 $spine_middle y]
place_pin -pin_name clk -layer M6 -location [list 0 $clock_y] -pin_size {0.4 0.032} -force_to_die_boundary

# West: reset and returns below the clock, doorbells, fetches and the test controls above it
set margin 1.0
set gap 1.0
place_ports [ports_like {rst_n w_ret_*}] west \
  [expr {$spine_bottom + $margin}] [expr {$clock_y - $gap}] {M4 M6}
place_ports [ports_like {w_db_* w_fetch_* scan_en scan_mode}] west \
  [expr {$clock_y + $gap}] [expr {$spine_top - $margin}] {M4 M6}

# East: engine 0 below the spine's axis, engine 1 above it, work on the inside
place_ports [ports_like {e_cpl0_* e_work0_*}] east \
  [expr {$spine_bottom + $margin}] [expr {$spine_middle - $gap / 2}] {M4 M6}
place_ports [ports_like {e_work1_* e_cpl1_*}] east \
  [expr {$spine_middle + $gap / 2}] [expr {$spine_top - $margin}] {M4 M6}

# North: the register interface and the regulator pair over the middle of the die, on M7, which
# is the only layer the top has over the slices
set north [ports_like {n_pwr_* n_axi_clk n_axi_aresetn n_axi_aw* n_axi_w* n_axi_b* n_axi_ar* n_axi_r*}]
set north_pitch 0.256
set north_span [expr {([llength $north] - 1) * $north_pitch}]
set north_from [expr {$die_width / 2.0 - $north_span / 2}]
place_ports $north north $north_from [expr {$north_from + $north_span}] {M7}

# Scan: each slice's four chains on the die edge beyond it, bits 4s to 4s+3 of slice s, so that a
# chain's output crosses only its own slice, on M7, to its pin. The top's own chains are spread
# along the south edge in the order in which they are stitched, west to east.
set scan_pitch 0.256
for {set slice 0} {$slice < 8} {incr slice} {
  set column [expr {$slice / 2}]
  set edge [expr {$slice % 2 ? "north" : "south"}]
  set bits {}
  for {set bit [expr {4 * $slice}]} {$bit < 4 * $slice + 4} {incr bit} {
    lappend bits scan_in\[$bit\] scan_out\[$bit\]
  }
  set centre [expr {$channel + ($column + 0.5) * $slice_width + $column * $channel}]
  set half [expr {([llength $bits] - 1) * $scan_pitch / 2}]
  place_ports $bits $edge [expr {$centre - $half}] [expr {$centre + $half}] {M7}
}
set top_chains 6
for {set chain 0} {$chain < $top_chains} {incr chain} {
  set bit [expr {32 + $chain}]
  set centre [expr {($chain + 0.5) * $die_width / $top_chains}]
  place_ports [list scan_in\[$bit\] scan_out\[$bit\]] south $centre [expr {$centre + $scan_pitch}] {M7}
}

# Every port must have a place
foreach term [$block getBTerms] {
  if {[$term getSigType] ni {POWER GROUND} && [$term getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$term getName] has no place on the outline"
  }
}
