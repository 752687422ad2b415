# Test mode
set period 833
create_clock -name clk -period $period [get_ports clk]

# Test mode: scan shift off
set_case_analysis 0 [get_ports scan_en]
# The select flops hold the SRAMs on the slice's logic
set_case_analysis 0 [get_pins -of_objects [get_cells bist_select_*] -filter "direction == output"]

set_max_delay $period -from [get_ports rst_n]
