# Top port budgets, shared by every mode; the mode's file sets period, axi_period and the shares in percent

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival n_axi_clk]

# Host fabric, west
set budget [expr {$west_share / 100.0 * $period}]
set inputs [get_ports {w_db_valid w_db_data[*] w_fetch_ready w_ret_valid w_ret_data[*]}]
set outputs [get_ports {w_db_ready w_fetch_valid w_fetch_data[*] w_ret_ready}]
set_input_delay {*}$core -max $budget $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max $budget $outputs
set_output_delay {*}$core -min 0 $outputs

# DMA engines, east
set budget [expr {$east_share / 100.0 * $period}]
set inputs [get_ports {e_work0_ready e_work1_ready e_cpl0_valid e_cpl0_data[*] e_cpl1_valid e_cpl1_data[*]}]
set outputs [get_ports {e_work0_valid e_work0_data[*] e_work1_valid e_work1_data[*] e_cpl0_ready e_cpl1_ready}]
set_input_delay {*}$core -max $budget $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max $budget $outputs
set_output_delay {*}$core -min 0 $outputs

# Registers, north, against the forwarded AXI clock
set budget [expr {$axi_share / 100.0 * $axi_period}]
set inputs [get_ports {n_axi_awvalid n_axi_awaddr[*] n_axi_wvalid n_axi_wdata[*] n_axi_wstrb[*]
  n_axi_bready n_axi_arvalid n_axi_araddr[*] n_axi_rready}]
set outputs [get_ports {n_axi_awready n_axi_wready n_axi_bvalid n_axi_bresp[*] n_axi_arready
  n_axi_rvalid n_axi_rdata[*] n_axi_rresp[*]}]
set_input_delay {*}$axi -max $budget $inputs
set_input_delay {*}$axi -min 0 $inputs
set_output_delay {*}$axi -max $budget $outputs
set_output_delay {*}$axi -min 0 $outputs

# Test
set budget [expr {0.5 * $period}]
set inputs [get_ports {scan_en scan_mode scan_in[*]}]
set outputs [get_ports {scan_out[*]}]
set_input_delay {*}$core -max $budget $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max $budget $outputs
set_output_delay {*}$core -min 0 $outputs

# Resets and regulator: asynchronous, so they have no budget outside. Their delays are zero on a
# plain clock edge, and the bounds below time the wires inside.
set core_asynchronous [get_ports {rst_n n_pwr_good}]
set_input_delay 0 -clock clk $core_asynchronous
set_output_delay 0 -clock clk [get_ports n_pwr_req]
set_input_delay 0 -clock n_axi_clk [get_ports n_axi_aresetn]

# rst_n and n_pwr_good change with no clock and reach only the first stage of a synchronizer.
# The bound of one period keeps that stage near its pin.
set_max_delay $period -ignore_clock_latency -from $core_asynchronous
# n_axi_aresetn likewise, for a synchronizer on axi_clk
set_max_delay $axi_period -ignore_clock_latency -from [get_ports n_axi_aresetn]
# An input with no clock has no hold check
set_false_path -hold -from [get_ports {rst_n n_pwr_good n_axi_aresetn}]
# The regulator samples its request with no clock. The bound keeps the request register near its pin.
# rst_n also reaches n_pwr_req through one gate, which holds the request low in reset. That path
# falls under both bounds of one period, so it needs no exception of its own. The regulator reacts
# in microseconds, so a period is ample, and only the hold checks are removed at either end.
set_max_delay $period -ignore_clock_latency -to [get_ports n_pwr_req]
# A pin that nothing clocks has no hold check
set_false_path -hold -to [get_ports n_pwr_req]
