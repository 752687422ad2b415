# Paths from rst_n through the clamps, and from iso_n, at the slow corner in one mode

foreach liberty $::env(LIBERTY_SLOW) {
  read_liberty $liberty
}
read_db $::env(LAYOUT_IN)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(LAYOUT_SPEF)

set clamp_pins [get_pins u_clamp*/reset_gate/B]
set iso_pins [get_pins u_clamp*/reset_gate/A]
puts "mode $::env(MODE_NAME)"

# Worst slack of each group of ends
proc worst {label args} {
  set paths [find_timing_paths -path_delay max -group_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    puts [format "%-40s no path" $label]
    return
  }
  set path [lindex $paths 0]
  puts [format "%-40s slack %8.1f ps  arrival %8.1f ps  end %s" $label \
    [get_property $path slack] [get_property $path arrival] \
    [get_full_name [get_property $path endpoint]]]
}

worst "rst_n to scan_out" -from [get_ports rst_n] -through $clamp_pins -to [get_ports scan_out*]
worst "rst_n to registers through the clamps" -from [get_ports rst_n] -through $clamp_pins -to [all_registers -data_pins]
worst "rst_n to the reset synchronizer" -from [get_ports rst_n] -to [get_pins u_core_reset.u_sync.stage*/D]
worst "rst_n to n_pwr_req" -from [get_ports rst_n] -to [get_ports n_pwr_req]
worst "iso_n through the clamps" -through $iso_pins

report_checks -path_delay max -from [get_ports rst_n] -through $clamp_pins -to [get_ports scan_out*] \
  -fields {cap slew} -digits 1
report_checks -path_delay max -from [get_ports rst_n] -through $clamp_pins -to [all_registers -data_pins] \
  -fields {cap slew} -digits 1
