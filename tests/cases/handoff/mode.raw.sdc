# generated-by: a router
# libraries: slow.lib -corner SS
current_design demo
create_clock -name clk -period 833.000000 [get_ports {clk}]
set_propagated_clock [get_clocks {clk}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_queue.storage[4][10]$_DFFE_PP_/CLK}] [get_ports {rst_n}]
set_case_analysis 0 [get_pins {bist_select_rx$_DFF_P_/QN}]
set_case_analysis 0 [get_pins {bist_select_tx$_DFF_P_/QN}]
set_case_analysis 0 [get_ports {scan_en}]
set_timing_derate -cell_delay -early 0.900000 [get_lib_cells {fakeram7_64x256/fakeram7_64x256}]
set_timing_derate -cell_delay -early 0.900000 [get_lib_cells {fakeram7_64x256/fakeram7_64x256}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_R -pin {Y} [get_ports {scan_en}]
