# ECO of the 1.4 GHz grade's top on its final database: the last setup misses, which sign-off finds
# within a few ps of the flow's own figures (run 049), are closed by threshold swaps alone. R, L and
# SL cells of one size share their footprint and pin shapes, so no cell moves and no wire changes.
# The session reads the layout as sign-off does: the functional mode's constraints with the tree
# built, the extracted wires at each corner, setup at SS and hold at FF. The swaps aim a few ps past
# zero for the difference between the flow's extraction and sign-off's. The final DEF and netlist are
# written again, and the flow merges the GDS again from them.
define_corners slow fast
foreach liberty $::env(LIBERTY_SLOW) {
  read_liberty -corner slow $liberty
}
foreach liberty $::env(LIBERTY_FAST) {
  read_liberty -corner fast $liberty
}
read_db $::env(LAYOUT_IN)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF)

puts "final eco: before, setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"
set masters_before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
report_checks -path_delay max -group_path_count 8 -format end

# Setup: along each path that misses the margin, cells go to a faster threshold (R to L to SL),
# from the start of the path and then a clock gate that ends it, where their own hold slack keeps
# the hold margin
set ::faster {R L L SL}
proc faster_master {master} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem flavour] || ![dict exists $::faster $flavour]} {
    return ""
  }
  return "$stem[dict get $::faster $flavour]"
}
proc end_slack {name} {
  if {[string first / $name] >= 0} {
    return [get_property [get_pins $name] slack_max]
  }
  return [get_property [get_ports $name] slack_max]
}
set setup_margin $::env(FINAL_ECO_SETUP_MARGIN)
set hold_keep $::env(FINAL_ECO_HOLD_KEEP)
for {set round 0} {$round < 6} {incr round} {
  # Endpoints and the cells that drive each path, read before anything changes
  set work {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 \
      -slack_max $setup_margin] {
    set cells {}
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
        lappend cells [list [get_full_name [get_cells -of_objects $pin]] [get_full_name $pin]]
      }
    }
    # A clock gate whose enable misses goes faster too, for its shorter setup time
    set end_pin [get_property $path_end endpoint]
    if {![get_property $end_pin is_port]} {
      set end_cell [get_cells -of_objects $end_pin]
      if {[string match ICG* [get_property [get_property $end_cell liberty_cell] name]]} {
        lappend cells [list [get_full_name $end_cell] [get_full_name $end_pin]]
      }
    }
    lappend work [list [get_full_name $end_pin] $cells]
  }
  if {[llength $work] == 0} {
    break
  }
  set changed 0
  foreach item $work {
    lassign $item end cells
    foreach cell $cells {
      if {[end_slack $end] >= $setup_margin} {
        break
      }
      lassign $cell inst_name pin_name
      set inst [[ord::get_db_block] findInst $inst_name]
      if {$inst eq "NULL"} {
        continue
      }
      set new [faster_master [[$inst getMaster] getName]]
      if {$new eq "" || [get_property [get_pins $pin_name] slack_min] < $hold_keep} {
        continue
      }
      replace_cell [get_cells $inst_name] $new
      incr changed
    }
  }
  puts "final eco: setup round $round, [llength $work] ends under the margin, $changed cells made faster, setup [format %.1f [worst_slack -max]] ps"
  if {$changed == 0} {
    break
  }
}

# Every change must be a swap between flavours of one cell, on a cell that was there before
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $masters_before $name]} {
    error "final eco: $name ($master) is new; the ECO may only swap thresholds"
  }
  set before [dict get $masters_before $name]
  if {$before ne $master} {
    regsub {_ASAP7_75t_(R|L|SL)$} $before {} stem_before
    regsub {_ASAP7_75t_(R|L|SL)$} $master {} stem_after
    if {$stem_before ne $stem_after} {
      error "final eco: $name changed from $before to $master, not only its threshold"
    }
    incr swapped
    puts "final eco: $name $before -> $master"
  }
}
if {[dict size $masters_before] != [llength [[ord::get_db_block] getInsts]]} {
  error "final eco: the cell count changed"
}
puts "final eco: $swapped cells swapped to another threshold"
puts "final eco: after, setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"
report_checks -path_delay max -group_path_count 8 -format end

# The final database, and the DEF and netlist that the GDS merge and the hand-off read, as the flow
# writes them: the database first, the DEF without routing obstructions, the netlist without the
# cells that are physical only
write_db $::env(LAYOUT_OUT)
set block [ord::get_db_block]
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $::env(ECO_RESULTS)/6_final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(CORE_WELLTAP|CORE_SPACER|CORE_ANTENNACELL|ENDCAP.*|COVER.*|RING|PAD_SPACER|CORE_FEEDTHROUGH)$} [$master getType]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog $::env(ECO_RESULTS)/6_final.v -remove_cells $physical
