# The session and the shared groups of the core reset's timing reports (flow/scripts/a1 and b0
# reset_timing.tcl): one mode at one corner, each group with its worst path. A group that finds no
# path is counted, and finish_report fails the report.

foreach liberty $::env(LIBERTY) {
  read_liberty $liberty
}
read_db $::env(LAYOUT_IN)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(LAYOUT_SPEF)

puts "mode $::env(MODE_NAME) corner $::env(CORNER)"
puts "preset and clear arcs timed: $::sta_preset_clear_arcs_enabled"

# Setup (max) at either corner; hold (min) too at the fast one for the clocked groups. rst_n has no
# hold check, since it has no clock.
set missing 0
proc worst {label delay args} {
  global missing
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    puts [format "group %-52s %s no path" $label $delay]
    incr missing
    return
  }
  set path [lindex $paths 0]
  puts [format "group %-52s %s slack %8.1f ps  arrival %8.1f ps  end %s" $label $delay \
    [get_property $path slack] [get_property $path arrival] [get_full_name [get_property $path endpoint]]]
}

set rst_n [get_ports rst_n]
set pass [get_nets u_clamp*/pass]
set handshakes [get_ports {w_db_ready w_ret_ready w_fetch_valid e_cpl0_ready e_cpl1_ready e_work0_valid e_work1_valid}]
set gate_enables [get_pins {u_clock_div.u_divider.u_icg/ENA u_clock_div.u_forward.u_icg/ENA}]
set clocked {max}
if {$::env(CORNER) eq "fast"} {
  lappend clocked min
}

# One period from rst_n, no clock latency, through the reset register's fanout (reset_tree) and
# the second stage's (next_tree), and straight to n_pwr_req, the handshakes and the gate enables
proc rst_n_groups {tree_label next_label reset_tree next_tree} {
  global rst_n handshakes gate_enables
  worst "rst_n to registers through $tree_label" max -from $rst_n -through $reset_tree -to [all_registers -data_pins]
  worst "rst_n to registers through $next_label" max -from $rst_n -through $next_tree -to [all_registers -data_pins]
  worst "rst_n to n_pwr_req" max -from $rst_n -to [get_ports n_pwr_req]
  worst "rst_n to the stream handshakes" max -from $rst_n -to $handshakes
  worst "rst_n to the clock gates' enables" max -from $rst_n -to $gate_enables
}

# Two periods through the clamps, in the modes with the slices on (func_off holds iso_n at 0, so
# pass is constant there)
proc clamp_groups {} {
  global rst_n pass
  if {$::env(MODE_NAME) ne "func_off"} {
    worst "rst_n through the clamps to registers" max -from $rst_n -through $pass -to [all_registers -data_pins]
    worst "rst_n through the clamps to scan_out" max -from $rst_n -through $pass -to [get_ports scan_out*]
  }
}

# The clocked paths from the core reset register and the second stage, setup and at the fast corner
# hold, under the two labels given
proc clocked_groups {tree_label next_label reset_register stage_register reset_tree next_tree} {
  global clocked handshakes gate_enables
  foreach delay $clocked {
    worst $tree_label $delay -from $reset_register -through $reset_tree -to [all_registers -data_pins]
    worst $next_label $delay -from $stage_register -through $next_tree -to [all_registers -data_pins]
    worst "reset register to the stream handshakes" $delay -from $reset_register -to $handshakes
    worst "reset register to the clock gates' enables" $delay -from $reset_register -to $gate_enables
  }
}

# rst_n's arrival at each asynchronous pin of the given flops, for the minimum low time at the pin
proc async_pin_arrivals {flops} {
  global rst_n
  foreach cell $flops {
    foreach pin {RESETN SETN} {
      set p [get_pins -quiet [get_full_name $cell]/$pin]
      set line ""
      foreach edge {fall rise} {
        set paths [find_timing_paths -path_delay max -${edge}_from $rst_n -to $p -unconstrained -group_path_count 1]
        if {[llength $paths]} {
          set path [lindex $paths 0]
          append line [format "  %s %7.1f ps slew %5.1f ps" $edge [get_property $path arrival] \
            [get_property [get_property $path endpoint] slew_max]]
        }
      }
      if {$line ne ""} {
        puts [format "async pin %-28s%s" [get_full_name $p] $line]
      }
    }
  }
}

# The three worst paths in full, and the verdict: a group with no path fails the report
proc finish_report {reset_tree reset_register} {
  global rst_n pass handshakes missing
  report_checks -path_delay max -from $rst_n -through $pass -to [all_registers -data_pins] -fields {cap slew} -digits 1
  report_checks -path_delay max -from $rst_n -through $reset_tree -to [all_registers -data_pins] -fields {cap slew} -digits 1
  report_checks -path_delay max -from $reset_register -to $handshakes -fields {cap slew} -digits 1
  if {$missing} {
    puts "reset timing: $missing groups found no path"
    exit 1
  }
  puts "reset timing: every group has a path"
}
