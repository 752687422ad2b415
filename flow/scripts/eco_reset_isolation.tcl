# Reset isolation ECO on the routed 1.0 top: rst_n joins the enable of each clamp.
#
# In each clamp u_clamp0 to u_clamp7 a 2-input AND ahead of the pass gate's iso_n input takes the
# raw rst_n, so pass = (iso_n AND rst_n) OR scan_mode. rst_n reaches the eight ANDs by a repeater
# chain of its own along the spine. The routed top has no free sites, so every new cell takes the
# place of fill and decap cells only, and only the gap it leaves beside it is filled again. No
# placed cell moves, and only the new nets and those that gained or lost a pin are routed again.

define_corners slow fast
foreach liberty $::env(LIBERTY_SLOW) {
  read_liberty -corner slow $liberty
}
foreach liberty $::env(LIBERTY_FAST) {
  read_liberty -corner fast $liberty
}
read_db $::env(LAYOUT_IN)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set report [open $::env(ECO_REPORT) w]
set removed_file [open $::env(ECO_REMOVED) w]

# Cells of the ECO
set gate_master AND2x2_ASAP7_75t_SL
set repeater_master BUFx12f_ASAP7_75t_SL
set refill_masters {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5}

# Rows of placed cells, each a sorted list of {x_min x_max instance}
set row_cells [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
foreach y [dict keys $row_cells] {
  dict set row_cells $y [lsort -integer -index 0 [dict get $row_cells $y]]
}
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set rows [$box yMin] [list [$box xMin] [$row getOrient]]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

proc is_fill {inst} {
  regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]
}

# Fills one gap of a row with fill and decap cells of one threshold flavour, widest first
proc refill {y x_min x_max orient flavour} {
  global block db refill_masters refill_count row_cells
  set x $x_min
  foreach stem $refill_masters {
    set master [$db findMaster ${stem}_ASAP7_75t_$flavour]
    set width [$master getWidth]
    while {$x + $width <= $x_max} {
      incr refill_count
      set inst [odb::dbInst_create $block $master "eco_fill_$refill_count"]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      dict lappend row_cells $y [list $x [expr {$x + $width}] $inst]
      set x [expr {$x + $width}]
    }
  }
  if {$x != $x_max} {
    error "refill: a gap of [expr {$x_max - $x}] units at ($x, $y) is left"
  }
}

# Places a new cell over fill and decap cells near a point, and refills what is left of them
set refill_count 0
proc place_on_fill {name master_name x y} {
  global block db dbu row_cells rows site_width report removed_file
  set master [$db findMaster $master_name]
  set width [$master getWidth]
  set target_x [expr {round($x * $dbu) - $width / 2}]
  set target_y [expr {round($y * $dbu)}]

  # Runs of abutting fill and decap cells in the rows within 10 um, nearest place first
  set best {}
  dict for {row_y cells} $row_cells {
    if {abs($row_y - $target_y) > 10 * $dbu || ![dict exists $rows $row_y]} {
      continue
    }
    lassign [dict get $rows $row_y] row_x orient
    set run {}
    foreach cell [concat $cells {{{} {} {}}}] {
      lassign $cell x_min x_max inst
      if {$inst ne "" && [is_fill $inst] && ([llength $run] == 0 || [lindex $run end 1] == $x_min)} {
        lappend run $cell
        continue
      }
      if {[llength $run] > 0} {
        set run_min [lindex $run 0 0]
        set run_max [lindex $run end 1]
        if {$run_max - $run_min >= $width} {
          set place_x [expr {$row_x + round(double($target_x - $row_x) / $site_width) * $site_width}]
          set place_x [expr {min(max($place_x, $run_min), $run_max - $width)}]
          set distance [expr {abs($place_x - $target_x) + abs($row_y - $target_y)}]
          if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $row_y $place_x $orient $run]
          }
        }
      }
      set run {}
      if {$inst ne "" && [is_fill $inst]} {
        lappend run $cell
      }
    }
  }
  if {$best eq ""} {
    error "place_on_fill: no fill within 10 um of ($x, $y) for $name"
  }
  lassign $best distance row_y place_x orient run

  # Fill and decap cells under the new cell
  set under {}
  foreach cell $run {
    lassign $cell x_min x_max inst
    if {$x_max > $place_x && $x_min < $place_x + $width} {
      lappend under $cell
    }
  }
  set gap_min [lindex $under 0 0]
  set gap_max [lindex $under end 1]
  set flavour [lindex [split [[[lindex $under 0 2] getMaster] getName] _] end]
  set kept {}
  foreach cell [dict get $row_cells $row_y] {
    if {$cell ni $under} {
      lappend kept $cell
    }
  }
  dict set row_cells $row_y $kept
  foreach cell $under {
    set inst [lindex $cell 2]
    if {![string match eco_fill_* [$inst getName]]} {
      puts $removed_file [$inst getName]
    }
    odb::dbInst_destroy $inst
  }

  # The new cell, then the gaps beside it
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $place_x $row_y
  $inst setPlacementStatus PLACED
  dict lappend row_cells $row_y [list $place_x [expr {$place_x + $width}] $inst]
  refill $row_y $gap_min $place_x $orient $flavour
  refill $row_y [expr {$place_x + $width}] $gap_max $orient $flavour
  dict set row_cells $row_y [lsort -integer -index 0 [dict get $row_cells $row_y]]
  puts $report [format "placed %-28s %-22s at (%.3f, %.3f) %s over %d fill and decap cells" \
    $name $master_name [expr {double($place_x) / $dbu}] [expr {double($row_y) / $dbu}] $orient [llength $under]]
  return $inst
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  $iterm connect $net
}

# Nets whose wires must be drawn again
set touched {}
proc touch {net} {
  global touched
  if {[lsearch -exact $touched $net] < 0} {
    lappend touched $net
  }
}

# Port or cell that drives a net, through buffers and inverters
proc net_source {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1 || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set net [[lindex $inputs 0] getNet]
  }
}

# Pass gates, and which of their inputs carries iso_n: the one that scan_mode does not drive
set clamps {}
for {set index 0} {$index < 8} {incr index} {
  set pass_net [$block findNet "u_clamp$index/pass"]
  set gate ""
  foreach iterm [$pass_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq ""} {
    error "u_clamp$index/pass has no driver"
  }
  set iso_pin ""
  set sources {}
  foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set source [net_source [$iterm getNet]]
    lappend sources $source
    if {$source ne "scan_mode"} {
      lappend iso_pin $iterm
    }
  }
  if {[llength $iso_pin] != 1} {
    error "u_clamp$index: the inputs of [$gate getName] come from $sources, not from scan_mode and iso_n"
  }
  set box [$gate getBBox]
  dict set clamps $index [list $gate $iso_pin [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] \
    [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]]
  puts $report [format "clamp %d: pass gate %s (%s) at (%.3f, %.3f), inputs from %s, iso_n on pin %s, net %s" \
    $index [$gate getName] [[$gate getMaster] getName] [lindex [dict get $clamps $index] 2] \
    [lindex [dict get $clamps $index] 3] [join $sources " and "] [[$iso_pin getMTerm] getName] [[$iso_pin getNet] getName]]
}

# rst_n repeater chain along the spine: one repeater beside the pin and one at each group of pass
# gates, nearest first. The router takes the long hops on M6. One hop of 190 um in place of two
# was 8 ps slower to the far clamps.
set reset_port [$block findBTerm rst_n]
set reset_net [$reset_port getNet]
set pin_box [$reset_port getBBox]
set pin_y [expr {double([$pin_box yMin] + [$pin_box yMax]) / 2 / $dbu}]
set groups [dict create]
dict for {index clamp} $clamps {
  dict lappend groups [expr {int([lindex $clamp 2] / 60)}] $index
}
set stops [list [list 2.0 [expr {$pin_y + 2.0}] {}]]
foreach key [lsort -integer [dict keys $groups]] {
  set members [dict get $groups $key]
  set x_sum 0
  set y_sum 0
  foreach index $members {
    set x_sum [expr {$x_sum + [lindex [dict get $clamps $index] 2]}]
    set y_sum [expr {$y_sum + [lindex [dict get $clamps $index] 3]}]
  }
  lappend stops [list [expr {$x_sum / [llength $members]}] [expr {$y_sum / [llength $members]}] $members]
}

touch $reset_net
set driver_net $reset_net
set stop_index 0
foreach stop $stops {
  lassign $stop x y members
  set repeater [place_on_fill "rst_n_clamp_repeater$stop_index" $repeater_master $x $y]
  set chain_net [odb::dbNet_create $block "rst_n_clamp$stop_index"]
  $chain_net setSigType SIGNAL
  connect $repeater A $driver_net
  connect $repeater Y $chain_net
  touch $chain_net

  # Gate of each clamp at this stop, beside its pass gate
  foreach index $members {
    lassign [dict get $clamps $index] gate iso_pin gate_x gate_y
    set iso_net [$iso_pin getNet]
    set gated_net [odb::dbNet_create $block "u_clamp$index/iso_rst_n"]
    $gated_net setSigType SIGNAL
    set and_gate [place_on_fill "u_clamp$index/reset_gate" $gate_master $gate_x $gate_y]
    $iso_pin disconnect
    connect $and_gate A $iso_net
    connect $and_gate B $chain_net
    connect $and_gate Y $gated_net
    $iso_pin connect $gated_net
    touch $iso_net
    touch $gated_net
  }
  set driver_net $chain_net
  incr stop_index
}

# Supplies of the new cells
foreach inst [$block getInsts] {
  if {[string match eco_fill_* [$inst getName]] || [string match rst_n_clamp_* [$inst getName]]
      || [string match u_clamp*/reset_gate [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "VDD" || $pin eq "VSS"} {
        $iterm connect [$block findNet $pin]
      }
    }
  }
}
puts $report "fill and decap cells added back: $refill_count"
close $removed_file

# Only the touched nets are routed again; every other wire stays
check_placement -verbose
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $report "rerouted [$net getName]"
}
global_route -start_incremental
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -droute_end_iter 64 \
  -output_drc [file rootname $::env(ECO_REPORT)]_drc.rpt
close $report

write_db $::env(LAYOUT_OUT)
write_sdc [file rootname $::env(LAYOUT_OUT)].sdc
