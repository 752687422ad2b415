# Top constraints of revision A0 for placement, tree and routing at 1.2 GHz: release 1.1's, with the
# margins that revision A1 needs for its metal-only reset fix on this layout. They are the flow's
# alone; sign-off times A0 with release 1.1's mode constraints.
source build/eco/reset_isolation/constraints/rcm_top_flow.sdc

# A1 puts a spare flop with asynchronous reset, a mux for scan_mode and an inverter ahead of the core
# reset's tree, about 190 ps at SS in RVT: paths from the core reset register through the tree keep
# 200 ps of setup margin, and those from the synchronizer's last stage (reset_next) 180 ps, for the
# spare flop's set arc, a NOR2 and an AO21 that A1 puts there (A1 needed more than the first 120 ps
# on rst_n's paths through reset_next).
set reset_register [get_cells -quiet {u_core_reset.reset$_DFF_P_}]
set reset_stage [get_cells -quiet {u_core_reset.u_sync.stage[1]$_DFF_P_}]
if {[llength $reset_register] != 1 || [llength $reset_stage] != 1} {
  error "revision A0 flow constraints: the core reset synchronizer's registers are not found"
}
set_max_delay [expr {$period - 200}] -from $reset_register
set_max_delay [expr {$period - 180}] -from $reset_stage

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

# The scan_in ports that enter a slice's chain are timed at speed by sign-off with half the period
# outside; sign-off read one of them 4.6 ps slower than the flow's final report, which met it by
# 0.3 ps. The flow gives those ports 15 ps more input delay.
set slice_scan_inputs [get_ports -quiet {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
  scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]
  scan_in[16] scan_in[17] scan_in[18] scan_in[19] scan_in[20] scan_in[21] scan_in[22] scan_in[23]
  scan_in[24] scan_in[25] scan_in[26] scan_in[27] scan_in[28] scan_in[29] scan_in[30] scan_in[31]}]
set_input_delay {*}$core -max [expr {0.5 * $period + 15}] $slice_scan_inputs

# A1's asynchronous flops take rst_n where A0's synchronizer's first stage takes it, and rst_n's
# paths through them and reset's tree keep one period: the flow brings rst_n to that stage within
# 150 ps, where release 1.1's bound of one period left it to wander along the clamps (297 ps).
set_max_delay 150 -ignore_clock_latency -from [get_ports rst_n] -to [get_pins {u_core_reset.u_sync.stage[0]$_DFF_P_/D}]
