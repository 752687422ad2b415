# Timing of one level, mode and corner from the hand-off views alone

foreach liberty $::env(HANDOFF_LIBERTY) {
  read_liberty $liberty
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_LEVEL)

# Recovery, removal and clock gating checks count towards setup and hold, as at sign-off
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
set_operating_conditions -analysis_type on_chip_variation

# The make rule fails on any warning between these two lines
puts "handoff sta: reading $::env(HANDOFF_SDC)"
read_sdc $::env(HANDOFF_SDC)
puts "handoff sta: constraints read"

# Without parasitics the session only shows that the constraints read
set spef $::env(HANDOFF_SPEF)
if {$spef eq ""} {
  exit
}
read_spef $spef
report_parasitic_annotation

set out [open $::env(HANDOFF_REPORT) w]
puts $out "level $::env(HANDOFF_LEVEL)"
puts $out "mode $::env(HANDOFF_MODE)"
puts $out "corner $::env(HANDOFF_CORNER)"
puts $out "setup_slack_ps [format %.3f [worst_slack -max]]"
puts $out "hold_slack_ps [format %.3f [worst_slack -min]]"
close $out

report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1
