# Top, functional mode at 1.4 GHz (the 1.4 GHz grade) with the slices powered down
set period 714
source build/eco/reset_isolation/constraints/rcm_top_clocks.tcl
source build/eco/reset_isolation/constraints/rcm_top_variation.tcl

# Functional mode: scan shift off
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the AXI domain runs on the divided clock
set_case_analysis 0 [get_ports scan_mode]
# Slices off: the sequencer holds the slice clock gate closed
set_case_analysis 0 [get_pins u_slice_clock_gate.u_icg/ENA]
# Slices off: the sequencer holds iso_n low, so every clamp passes 0 from the unpowered slices. The
# register's only output is inverted, so 1 here is iso_n 0.
set_case_analysis 1 [get_pins {u_power_seq.iso_n*/QN}]

set west_share 50
set east_share 40
set axi_share 45
source build/eco/reset_isolation/constraints/rcm_top_ports.tcl
