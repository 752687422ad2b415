# Top, scan shift at 100 MHz
set period 10000
create_clock -name clk -period $period [get_ports clk]

# In scan mode the divider is bypassed, and the forwarded AXI clock is clk itself
set axi_period $period
create_generated_clock -name n_axi_clk -source [get_ports clk] -divide_by 1 [get_ports n_axi_clk]
source constraints/rcm_top_variation.tcl

# Shift mode: every flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# Shift mode: one clock for every flop, and the clamps pass the slices' scan outputs
set_case_analysis 1 [get_ports scan_mode]

set west_share 50
set east_share 50
set axi_share 50
source constraints/rcm_top_ports.tcl
