current_design demo
source /opt/elsewhere/procedures.tcl
create_clock -name clk -period 833.000000 [get_ports {clk}]
set_propagated_clock [get_clocks {clk}]
