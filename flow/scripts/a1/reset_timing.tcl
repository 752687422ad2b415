# Revision A1's reset paths in one mode at one corner (a session for each): rst_n through the core
# reset's asynchronous arcs to what it reaches, and the new paths from the core reset register, each
# group with its worst slack. A group that finds no path fails the report (plan, "Release 1.3",
# timing of A1; review finding S1).

source [file join [file dirname [file dirname [info script]]] reset_timing_session.tcl]

set reset_tree [get_nets eco_a1_reset_tree_n]
set next_tree [get_nets eco_a1_reset_next_tree]
# the reset register and its copies beside the west and east handshakes
set reset_register [get_cells -of_objects [get_pins -of_objects [get_nets {eco_a1_reset eco_a1_reset_west eco_a1_reset_east}] \
  -filter "direction == output"]]
set stage_register [get_cells -of_objects [get_pins -of_objects [get_nets eco_a1_stage1_n] -filter "direction == output"]]
set async_flops [get_cells -of_objects [get_pins -of_objects [get_nets {eco_a1_stage0_n eco_a1_stage1_n eco_a1_reset eco_a1_reset_west eco_a1_reset_east}] \
  -filter "direction == output"]]
if {[llength $reset_register] != 3 || [llength $stage_register] != 1} {
  puts "reset timing: [llength $reset_register] reset registers, not 3"
  exit 1
}

rst_n_groups "the reset tree" "reset_next" $reset_tree $next_tree
clamp_groups
# the clocked paths that A1 puts ahead of reset's tree and the handshakes
clocked_groups "reset register through the reset tree" "second stage through reset_next" $reset_register \
  $stage_register $reset_tree $next_tree
# the spread of rst_n across the synchronizer's three flops, and the far copies' lag
async_pin_arrivals $async_flops
finish_report $reset_tree $reset_register
