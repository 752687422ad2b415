# Resolved constraints of one level and mode, from the final layout at every corner

set corners {SS TT FF}
define_corners {*}$corners
foreach corner $corners {
  foreach liberty $::env(HANDOFF_LIBERTY_$corner) {
    read_liberty -corner $corner $liberty
  }
}
read_db $::env(LAYOUT_IN)

foreach corner $corners {
  set spef $::env(HANDOFF_SPEF_$corner)
  if {![file exists $spef]} {
    error "handoff sdc: $spef is missing"
  }
  read_spef -corner $corner $spef
}

# Exceptions and clocks on inner pins, with the file and line that set them, so that their
# reasons can be copied next to the resolved commands
set calls [open $::env(HANDOFF_CALLS) w]
proc object_names {words} {
  set names {}
  set at [lsearch -exact $words -name]
  if {$at >= 0} {
    lappend names name=[lindex $words $at+1]
  }
  foreach word $words {
    foreach item $word {
      if {![regexp {^_[0-9a-f]+_p_(\w+)$} $item -> type]} {
        continue
      }
      if {$type eq "Clock"} {
        lappend names [get_name $item]
      } else {
        lappend names [get_full_name $item]
      }
    }
  }
  return $names
}
foreach command {create_generated_clock set_case_analysis set_false_path set_multicycle_path
  set_max_delay set_min_delay set_disable_timing set_clock_groups set_clock_sense set_sense} {
  set origin [namespace origin ::$command]
  rename ::$command {}
  proc ::$command {args} [format {
    set frame [info frame -1]
    set file [expr {[dict exists $frame file] ? [dict get $frame file] : ""}]
    set line [expr {[dict exists $frame line] ? [dict get $frame line] : 0}]
    puts $::calls [join [list %1$s $file $line {*}[object_names $args]] "\t"]
    uplevel 1 [list %2$s {*}$args]
  } $command $origin]
}

# The procedures place each port budget against the register nearest the mean clock arrival,
# here at all three corners at once
set ::clock_tree_built 1
source $::env(HANDOFF_MODE_SDC)
close $calls

write_sdc -digits 6 $::env(LAYOUT_OUT)
