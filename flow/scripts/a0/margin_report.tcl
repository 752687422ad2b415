# Revision A0's room for A1 on its final database, at SS with the flow's constraints of A0 (which
# hold the margins): the worst slack of the paths from the core reset register through reset's
# tree (200 ps kept), from the synchronizer's last stage (180 ps), to the seven stream handshakes
# and to the two clock gates' enables (65 ps each). A slack of 0 or more means the margin is there in
# full; the slack against the period is the margin plus the slack. A group with no path fails.
foreach liberty $::env(LIBERTY) {
  read_liberty $liberty
}
read_db $::env(LAYOUT_IN)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(LAYOUT_SPEF)

set missing 0
proc worst {label margin args} {
  global missing
  set paths [find_timing_paths -path_delay max -group_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    puts [format "margin %-44s no path" $label]
    incr missing
    return
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  puts [format "margin %-44s kept %4d ps  slack %7.1f ps  room for A1 %7.1f ps  end %s" $label $margin \
    $slack [expr {$slack + $margin}] [get_full_name [get_property $path endpoint]]]
}

worst "core reset register through its tree" 200 -from [get_cells {u_core_reset.reset$_DFF_P_}]
worst "synchronizer's last stage (reset_next)" 180 -from [get_cells {u_core_reset.u_sync.stage[1]$_DFF_P_}]
worst "stream handshakes" 65 -to [get_ports {w_db_ready w_ret_ready w_fetch_valid e_cpl0_ready e_cpl1_ready e_work0_valid e_work1_valid}]
worst "clock gates' enables" 65 -to [get_pins {u_clock_div.u_divider.u_icg/ENA u_clock_div.u_forward.u_icg/ENA}]
if {$missing} {
  puts "A0 margins: $missing groups found no path"
  exit 1
}
puts "A0 margins: every group has a path"
