# Top floorplan hook: scan flops in place of plain ones, before any placement, and the flow's
# constraints read again for their scan inputs
source [file join [file dirname [info script]] scan.tcl]
scan::swap
read_sdc $::env(TOP_SDC)

# The isolation clamps stay the RTL's own gates under u_clamp0 to u_clamp7, which the power intent
# names. Repair may size them and buffer their nets, but no step rebuilds logic (which had merged
# about 136 slice outputs' clamps into the gates behind them): the router's setting for that is in
# the hook that ROUTER_TOP_FLOORPLAN_HOOK names, and it is kept in the database for the later
# stages. The UPF check (check_upf.py) holds the final netlist to that.
if {![info exists ::env(ROUTER_TOP_FLOORPLAN_HOOK)]} {
  error "top floorplan: ROUTER_TOP_FLOORPLAN_HOOK names no router hook that keeps the clamps"
}
source $::env(ROUTER_TOP_FLOORPLAN_HOOK)
set clamps 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match {u_clamp[0-7]/*} [$inst getName]]} {
    incr clamps
  }
}
if {$clamps == 0} {
  error "top floorplan: no cell under u_clamp0 to u_clamp7"
}
puts "top floorplan: $clamps clamp cells, no logic rebuilt"
