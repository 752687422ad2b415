# Flat timing of the top with every slice copy, for one mode and one corner

foreach liberty $::env(FLAT_LIBERTY) {
  read_liberty $liberty
}

# Netlists and parasitics as sign-off extracted them
foreach file [list {*}$::env(FLAT_NETLISTS) {*}$::env(FLAT_SPEF)] {
  if {![file exists $file]} {
    error "flat timing: $file is missing"
  }
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
if {![link_design -no_black_boxes $::env(FLAT_TOP)]} {
  error "flat timing: $::env(FLAT_TOP) has cells that no Liberty file holds"
}

# The top's SPEF first, then the block's once for each of its copies
set block $::env(FLAT_BLOCK)
set copies {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq $block} {
    lappend copies [get_full_name $cell]
  }
}
if {![llength $copies]} {
  error "flat timing: $::env(FLAT_TOP) holds no $block"
}
lassign $::env(FLAT_SPEF) top_spef block_spef
read_spef $top_spef
foreach copy $copies {
  read_spef -path $copy $block_spef
}
with_output_to_variable annotation { report_parasitic_annotation }
puts $annotation

# Loads of the net that a pin or port drives; a driver without a net has none
proc driver_loads {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } else {
    error "flat timing: no pin or port $name"
  }
  if {![llength $net]} {
    return 0
  }
  set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
  incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  return $loads
}

# A driver without parasitics matters only where it has loads: an unused input port bit or an
# unconnected cell output has no wire to extract
if {[driver_loads clk] == 0} {
  error "flat timing: the clock port clk shows no loads, so loads are not being counted"
}
with_output_to_variable unannotated { report_parasitic_annotation -report_unannotated }
set unannotated_loaded {}
set unannotated_unloaded 0
foreach line [split $unannotated "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  if {[driver_loads $name]} {
    lappend unannotated_loaded $name
  } else {
    incr unannotated_unloaded
  }
}

# The top's hand-off constraints of the mode, resolved on its own layout
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# The SRAMs have a typical view only, so they keep the slice's 10% derate
set srams [get_lib_cells -quiet {*/fakeram7_64x256 */fakeram_256x128}]
if {[llength $srams]} {
  set_timing_derate -early 0.90 -cell_delay $srams
  set_timing_derate -late 1.10 -cell_delay $srams
}

# Paths from the data inputs and to the outputs. Their budgets count from the top's own reference
# register, as at the top's sign-off, which judges these paths. This timer takes that register's
# early arrival for an output's capture edge where sign-off takes its late one, so output paths
# read tens of ps tighter here. They are reported on their own, and the figures that this session
# judges leave them out.
proc worst_path_slack {args} {
  set worst ""
  foreach path [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "none" : [format %.1f $worst]}]
}
proc worse {a b} {
  if {$a eq "none"} { return $b }
  if {$b eq "none"} { return $a }
  return [expr {$a < $b ? $a : $b}]
}
set data_inputs [all_inputs -no_clocks]
set port_setup [worse [worst_path_slack -path_delay max -from $data_inputs] \
  [worst_path_slack -path_delay max -to [all_outputs]]]
set port_hold [worse [worst_path_slack -path_delay min -from $data_inputs] \
  [worst_path_slack -path_delay min -to [all_outputs]]]
with_output_to_variable port_report {
  report_checks -path_delay min_max -from $data_inputs -group_path_count 3 -format end
  report_checks -path_delay min_max -to [all_outputs] -group_path_count 3 -format end
}
set_false_path -from $data_inputs
set_false_path -to [all_outputs]

set out [open $::env(LAYOUT_OUT) w]
puts $out "mode $::env(FLAT_MODE)"
puts $out "corner $::env(FLAT_CORNER)"
puts $out "blocks [llength $copies] $block"
puts $out "setup_wns_ps [format %.1f [worst_slack -max]]"
puts $out "setup_tns_ps [format %.1f [total_negative_slack -max]]"
puts $out "hold_wns_ps [format %.1f [worst_slack -min]]"
puts $out "hold_tns_ps [format %.1f [total_negative_slack -min]]"
puts $out "port_setup_wns_ps $port_setup"
puts $out "port_hold_wns_ps $port_hold"
foreach {key pattern} {unannotated_drivers {(\d+) unannotated} partially_annotated_drivers {(\d+) partially}} {
  puts $out "$key [expr {[regexp $pattern $annotation -> count] ? $count : "unknown"}]"
}
puts $out "unannotated_loaded_drivers [llength $unannotated_loaded] [lrange $unannotated_loaded 0 9]"
puts $out "unannotated_unloaded_drivers $unannotated_unloaded"

# Clock arrival at every flop, early and late, from each clock's rising edge at its source
set insertion [open $::env(FLAT_INSERTION) w]
puts $insertion "pin\tclock\tearly_ps\tlate_ps"
set timed [dict create]
foreach pin [all_registers -clock_pins -edge_triggered] {
  if {![regexp {_ASAP7_75t_(R|L|SL)$} [get_property [$pin instance] ref_name]]} {
    continue
  }
  with_output_to_variable text { report_arrival -digits 1 $pin }
  foreach {- clock early late} [regexp -all -inline {\((\S+) \^\) r ([-\d.]+):([-\d.]+)} $text] {
    set name [get_full_name $pin]
    puts $insertion "$name\t$clock\t$early\t$late"
    set owner [expr {[regexp {^([^/]+)/} $name -> top] && $top in $copies ? $top : "top"}]
    dict incr timed $owner
  }
}
close $insertion
dict for {owner count} $timed {
  puts $out "clocked_flops $owner $count"
}

puts $out ""
puts $out "Paths from data inputs and to outputs, judged by the top's own sign-off:"
puts $out $port_report
puts $out $annotation
with_output_to_variable text { report_clock_latency }
puts $out $text
with_output_to_variable text { report_checks -path_delay max -group_path_count 10 -format end }
puts $out $text
with_output_to_variable text { report_checks -path_delay max -group_path_count 2 -fields {fanout cap slew} -digits 1 }
puts $out $text
with_output_to_variable text { report_checks -path_delay min -group_path_count 10 -format end }
puts $out $text
close $out
