# Timing, area and Vt mix of one saved stage, at the slow and fast corners

define_corners slow fast
foreach liberty $::env(LIBERTY_SLOW) {
  read_liberty -corner slow $liberty
}
foreach liberty $::env(LIBERTY_FAST) {
  read_liberty -corner fast $liberty
}
read_db $::env(LAYOUT_IN)
read_sdc $::env(LAYOUT_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Parasitics as the stage has them: placement, global route or extraction
set stage [file rootname [file tail $::env(LAYOUT_IN)]]
if {[string match 6_* $stage]} {
  set_propagated_clock [all_clocks]
  read_spef [file rootname $::env(LAYOUT_IN)].spef
} elseif {[string match 5_* $stage]} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
} else {
  if {[string match 4_* $stage]} {
    set_propagated_clock [all_clocks]
  }
  estimate_parasitics -placement
}

puts "stage $stage"
puts "setup_wns_ps [format %.1f [worst_slack -max]]"
puts "setup_tns_ps [format %.1f [total_negative_slack -max]]"
puts "hold_wns_ps [format %.1f [worst_slack -min]]"
puts "hold_tns_ps [format %.1f [total_negative_slack -min]]"
report_design_area

# Cells by threshold voltage, taps and fill left out
set counts [dict create L 0 SL 0 R 0]
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master] || ![regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavor]} {
    continue
  }
  dict incr counts $flavor
  incr total
}
puts "cells $total LVT [dict get $counts L] SLVT [dict get $counts SL] RVT [dict get $counts R]"
puts "slvt_share_pct [format %.1f [expr {100.0 * [dict get $counts SL] / max($total, 1)}]]"

report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 5 -format end

# Paths out of and into the macros, which show their clock arrival against the registers'
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [get_cells [$inst getName]]
  }
}
if {[llength $macros]} {
  report_checks -path_delay max -from $macros -group_path_count 3 -endpoint_path_count 1 -digits 1
  report_checks -path_delay max -to $macros -group_path_count 3 -endpoint_path_count 1 -digits 1
  report_checks -path_delay min -to $macros -group_path_count 3 -endpoint_path_count 1 -digits 1
}
