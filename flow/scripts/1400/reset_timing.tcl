# The 1.4 GHz grade's top: rst_n to the clamps' pass nets and through them to scan_out and the
# registers, and each slice's last scan flop through its clamp to scan_out, in one mode at one corner,
# on the placed layout (estimated wires) or the final one (extracted), as the plan's split of the rst_n
# budget and its scan_out paragraph ask
foreach liberty $::env(LIBERTY) {
  read_liberty $liberty
}
read_db $::env(LAYOUT_IN)
set ::clock_tree_built $::env(TREE)
read_sdc $::env(MODE_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {$::env(LAYOUT_SPEF) ne ""} {
  set_propagated_clock [all_clocks]
  read_spef $::env(LAYOUT_SPEF)
} else {
  estimate_parasitics -placement
}

set pass_pins [get_pins -of_objects [get_nets u_clamp*/pass] -filter "direction == output"]
if {[llength $pass_pins] != 8} {
  error "reset timing: [llength $pass_pins] drivers of u_clamp*/pass, not 8"
}
puts "mode $::env(MODE_NAME) corner $::env(CORNER_NAME) layout [file tail $::env(LAYOUT_IN)]"

# Worst slack of each group of ends, setup or hold
proc worst {label kind args} {
  set paths [find_timing_paths -path_delay $kind -group_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    # With the slices off the sequencer holds iso_n low, so the case analysis of that mode blocks
    # rst_n at the clamps; in the other modes each group must have its paths
    if {$::env(MODE_NAME) ne "func_off"} {
      error "reset timing: no path for $label"
    }
    puts [format "%-52s %s no path in this mode" $label $kind]
    return
  }
  set path [lindex $paths 0]
  puts [format "%-52s %s slack %7.1f ps  arrival %7.1f ps  end %s" $label $kind \
    [get_property $path slack] [get_property $path arrival] [get_full_name [get_property $path endpoint]]]
}

# Latest arrival of rst_n at each pass net
set latest 0
foreach pin $pass_pins {
  set path [lindex [find_timing_paths -path_delay max -from [get_ports rst_n] -through $pin -group_path_count 1] 0]
  if {$path eq ""} {
    if {$::env(MODE_NAME) ne "func_off"} {
      error "reset timing: no path from rst_n through [get_full_name $pin]"
    }
    puts [format "rst_n at %-44s no path in this mode" [get_full_name $pin]]
    continue
  }
  foreach point [get_property $path points] {
    if {[get_full_name [get_property $point pin]] eq [get_full_name $pin]} {
      set arrival [get_property $point arrival]
      puts [format "rst_n at %-44s arrival %7.1f ps" [get_full_name $pin] $arrival]
      set latest [expr {max($latest, $arrival)}]
    }
  }
}
puts [format "rst_n to the farthest pass net %28s arrival %7.1f ps" "" $latest]

# Setup at SS; hold at FF, where the constraints time no hold from rst_n, which changes with no clock
if {$::env(CORNER_NAME) eq "fast"} {
  puts "rst_n through the clamps: no hold check, since the constraints set no hold path from rst_n"
  worst "slices' scan outputs through the clamps to scan_out" min -through [get_pins u_slice*/scan_out*] -to [get_ports scan_out*]
} else {
  worst "rst_n through the clamps to scan_out" max -from [get_ports rst_n] -through $pass_pins -to [get_ports scan_out*]
  worst "rst_n through the clamps to the registers" max -from [get_ports rst_n] -through $pass_pins -to [all_registers -data_pins]
  worst "slices' scan outputs through the clamps to scan_out" max -through [get_pins u_slice*/scan_out*] -to [get_ports scan_out*]
  worst "rst_n to n_pwr_req" max -from [get_ports rst_n] -to [get_ports n_pwr_req]
}
