# Top constraints of revision A0 for placement, tree and routing at 1.2 GHz: release 1.1's, with the
# margins that revision A1 needs for its metal-only reset fix on this layout. They are the flow's
# alone; sign-off times A0 with release 1.1's mode constraints.
source build/eco/reset_isolation/constraints/rcm_top_flow.sdc

# A1 puts a spare flop with asynchronous reset, a mux for scan_mode and an inverter ahead of the core
# reset's tree, about 190 ps at SS in RVT: paths from the core reset register through the tree keep
# 200 ps of setup margin, and those from the synchronizer's last stage (reset_next) 120 ps, for the
# mux and gate that A1 puts there.
set reset_register [get_cells -quiet {u_core_reset.reset$_DFF_P_}]
set reset_stage [get_cells -quiet {u_core_reset.u_sync.stage[1]$_DFF_P_}]
if {[llength $reset_register] != 1 || [llength $reset_stage] != 1} {
  error "revision A0 flow constraints: the core reset synchronizer's registers are not found"
}
set_max_delay [expr {$period - 200}] -from $reset_register
set_max_delay [expr {$period - 120}] -from $reset_stage

# A1 gates the seven stream handshakes with NOT reset beside their port registers, by one spare gate
# and its wire. The slowest of a group's AND functions at SS (AO22x1 in LVT, 20 ps input slew,
# 5.76 fF, the kit's Liberty) takes 55 ps; 10 ps more is for its wire: 65 ps more output delay.
set handshake_margin 65
set west_handshakes [get_ports {w_db_ready w_ret_ready w_fetch_valid}]
set east_handshakes [get_ports {e_cpl0_ready e_cpl1_ready e_work0_valid e_work1_valid}]
set_output_delay {*}$core -max [expr {$west_share / 100.0 * $period + $handshake_margin}] $west_handshakes
set_output_delay {*}$core -max [expr {$east_share / 100.0 * $period + $handshake_margin}] $east_handshakes

# The enables of the clock divider's gate and of n_axi_clk's forwarding gate get the same gate
# and wire from A1
set gate_enables [get_pins -quiet {u_clock_div.u_divider.u_icg/ENA u_clock_div.u_forward.u_icg/ENA}]
if {[llength $gate_enables] != 2} {
  error "revision A0 flow constraints: the clock gates' enables are not found"
}
set_max_delay [expr {$period - $handshake_margin}] -to $gate_enables
