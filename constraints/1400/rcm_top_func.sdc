# Top, functional mode at 1.4 GHz (the 1.4 GHz grade) with the slices on
set period 714
source build/eco/reset_isolation/constraints/rcm_top_clocks.tcl
source build/eco/reset_isolation/constraints/rcm_top_variation.tcl

# Functional mode: scan shift off
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the AXI domain runs on the divided clock
set_case_analysis 0 [get_ports scan_mode]

set west_share 50
set east_share 40
set axi_share 45
source build/eco/reset_isolation/constraints/rcm_top_ports.tcl
