# Revision B0's reset paths in one mode at one corner, by revision A1's report with B0's names. B0's
# core reset is synthesized, so it has one reset register and no net of the tree's own. Those groups
# go through the output pins of the reset register and the second stage, which the paths to the
# clamps and the handshakes share. A group that finds no path fails the report.

source [file join [file dirname [file dirname [info script]]] reset_timing_session.tcl]

# the core reset's three flops with asynchronous set and clear
proc core_reset_flop {name} {
  set cells [get_cells -quiet u_core_reset.${name}* -filter "ref_name =~ DFFASRHQN*"]
  if {[llength $cells] != 1} {
    puts "reset timing: [llength $cells] flops with asynchronous set and clear match u_core_reset.${name}*, not 1"
    exit 1
  }
  return $cells
}
set reset_register [core_reset_flop reset_q]
set stage_register [core_reset_flop stage1]
set async_flops [concat [core_reset_flop stage0] $stage_register $reset_register]
set reset_tree [get_pins -of_objects $reset_register -filter "direction == output"]
set next_tree [get_pins -of_objects $stage_register -filter "direction == output"]

rst_n_groups "the reset register" "the second stage" $reset_tree $next_tree
clamp_groups
clocked_groups "reset register to registers" "second stage to registers" $reset_register $stage_register \
  $reset_tree $next_tree
# the spread of rst_n across the synchronizer's three flops
async_pin_arrivals $async_flops
finish_report $reset_tree $reset_register
