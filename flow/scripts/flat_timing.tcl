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

# The mode's constraints with the tree built, as sign-off reads them from the project's root
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# The SRAMs have a typical view only, so they keep the slice's 10% derate
set srams [get_lib_cells -quiet {*/fakeram7_64x256 */fakeram_256x128}]
if {[llength $srams]} {
  set_timing_derate -early 0.90 -cell_delay $srams
  set_timing_derate -late 1.10 -cell_delay $srams
}

set out [open $::env(LAYOUT_OUT) w]
puts $out "mode $::env(FLAT_MODE)"
puts $out "corner $::env(FLAT_CORNER)"
puts $out "blocks [llength $copies] $block"
puts $out "setup_wns_ps [format %.1f [worst_slack -max]]"
puts $out "setup_tns_ps [format %.1f [total_negative_slack -max]]"
puts $out "hold_wns_ps [format %.1f [worst_slack -min]]"
puts $out "hold_tns_ps [format %.1f [total_negative_slack -min]]"
foreach {key pattern} {unannotated_drivers {(\d+) unannotated} partially_annotated_drivers {(\d+) partially}} {
  puts $out "$key [expr {[regexp $pattern $annotation -> count] ? $count : "unknown"}]"
}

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
