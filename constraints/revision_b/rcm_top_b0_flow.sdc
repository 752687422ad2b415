# Top constraints of revision B0 for placement, tree and routing at 1.2 GHz: revision A1's, which
# time rst_n through the core reset's asynchronous set and clear. They are the flow's alone; sign-off
# times B0 with the patched copy's mode constraints.
source build/eco/revision_b/constraints/rcm_top_flow.sdc

# The scan_in ports that enter a slice's chain are timed at speed by sign-off with half the period
# outside, and sign-off read one of them 4.6 ps slower than the flow's final report in revision A0.
# The flow gives those ports 15 ps more input delay.
set slice_scan_inputs [get_ports -quiet {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
  scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]
  scan_in[16] scan_in[17] scan_in[18] scan_in[19] scan_in[20] scan_in[21] scan_in[22] scan_in[23]
  scan_in[24] scan_in[25] scan_in[26] scan_in[27] scan_in[28] scan_in[29] scan_in[30] scan_in[31]}]
set_input_delay {*}$core -max [expr {0.5 * $period + 15}] $slice_scan_inputs

# The top's own chains start at scan_in[32] to scan_in[37]. Sign-off times those inputs at speed to
# the chains' first flops where scan_en is 0, and one chain begins at an axi_clk register, while the
# flow gives every SI pin the shift period: sign-off found that path 1.7 ps short. Their paths keep
# one period here, with the same 15 ps more input delay.
set top_scan_inputs [get_ports {scan_in[32] scan_in[33] scan_in[34] scan_in[35] scan_in[36] scan_in[37]}]
set_input_delay {*}$core -max [expr {0.5 * $period + 15}] $top_scan_inputs
set_multicycle_path -setup 1 -from $top_scan_inputs
set_multicycle_path -hold 0 -from $top_scan_inputs
