# Top, functional mode at 1.2 GHz with the slices on
set period 833
source constraints/rcm_top_clocks.tcl
source constraints/rcm_top_variation.tcl

# Functional mode: scan shift off
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the AXI domain runs on the divided clock
set_case_analysis 0 [get_ports scan_mode]

set west_share 50
set east_share 40
set axi_share 45
source constraints/rcm_top_ports.tcl
