# Timing view of a level at one corner, and its abstract with the slow one. Each corner runs in
# a session of its own: with several corners loaded, every view takes the slow clock-to-output.

foreach liberty $::env(VIEW_LIBERTY) {
  read_liberty $liberty
}
read_db $::env(LAYOUT_IN)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Parasitics: extracted once routed, estimated from the placement before
if {$::env(VIEW_SPEF) ne ""} {
  read_spef $::env(VIEW_SPEF)
} else {
  estimate_parasitics -placement
}

# With a tree, the port budgets count from the mean arrival at the registers
set ::clock_tree_built $::env(VIEW_TREE)
read_sdc $::env(VIEW_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set design $::env(VIEW_DESIGN)
write_timing_model -library_name ${design}_$::env(VIEW_CORNER) -cell_name $design $::env(LAYOUT_OUT)
if {$::env(VIEW_CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join [file dirname $::env(LAYOUT_OUT)] $design.lef]
}
