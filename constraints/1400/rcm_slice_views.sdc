# Slice, functional mode at 1.4 GHz (the 1.4 GHz grade), for the timing views of the block
set period 714
source constraints/rcm_slice_clock.sdc

# Functional mode: scan shift off
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the SRAMs belong to the slice's logic, not to the BIST engine. bist_sel
# is registered next to its pin, one flop for each SRAM, and those flops select the ports.
# The flops' only output is inverted, so 1 here is select 0.
set_case_analysis 1 [get_pins {bist_select_*/QN}]

# No driving cell here: the views would count it into every arc, and the top
# gives its own drivers.
source constraints/rcm_slice_ports.sdc
