# Top, memory BIST at 1.4 GHz (the 1.4 GHz grade)
set period 714
source build/eco/reset_isolation/constraints/rcm_top_clocks.tcl
source build/eco/reset_isolation/constraints/rcm_top_variation.tcl

# BIST mode: scan shift off
set_case_analysis 0 [get_ports scan_en]
# BIST mode: the AXI domain runs on the divided clock
set_case_analysis 0 [get_ports scan_mode]
# BIST mode: the select bit of BIST_CTRL hands every slice's SRAMs to its BIST engine. The
# register's only output is inverted, so 0 here is select 1.
set_case_analysis 0 [get_pins {u_regs.bist_sel*/QN}]

set west_share 50
set east_share 40
set axi_share 45
source build/eco/reset_isolation/constraints/rcm_top_ports.tcl
