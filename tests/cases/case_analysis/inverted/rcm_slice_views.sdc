# Slice, functional mode for the timing views of the block
set period 833
source constraints/rcm_slice_clock.sdc

# Functional mode: scan shift off
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the SRAMs belong to the slice's logic, not to the BIST engine. bist_sel
# is registered next to its pin, one flop for each SRAM, and those flops select the ports.
set_case_analysis 0 [get_pins -of_objects [get_cells bist_select_*] -filter "direction == output"]

# No driving cell here: the views would count it into every arc, and the top
# gives its own drivers.
source constraints/rcm_slice_ports.sdc
