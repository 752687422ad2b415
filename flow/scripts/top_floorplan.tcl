# Top floorplan hook: scan flops in place of plain ones, before any placement, and the flow's
# constraints read again for their scan inputs
source [file join [file dirname [info script]] scan.tcl]
scan::swap
read_sdc $::env(TOP_SDC)

# The isolation clamps stay the RTL's own gates under u_clamp0 to u_clamp7, which the power intent
# names. Repair may size them and buffer their nets, but no step rebuilds logic (which had merged
# about 136 slice outputs' clamps into the gates behind them), and the setting is kept in the
# database for the later stages. The UPF check (check_upf.py) holds the final netlist to that.
set_opt_config -keep_logic 1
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
