current_design demo
create_clock -name clk -period 833.000000 [get_ports {clk}]
set_propagated_clock [get_clocks {clk}]
set_max_delay -ignore_clock_latency\
    -from [get_ports {rst_n}] 833.000000
