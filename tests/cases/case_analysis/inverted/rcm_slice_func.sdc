# Slice, functional mode at 1.2 GHz
set period 833
source constraints/rcm_slice_clock.sdc

# Functional mode: scan shift off
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the SRAMs belong to the slice's logic, not to the BIST engine. bist_sel
# is registered next to its pin, one flop for each SRAM, and those flops select the ports.
set_case_analysis 0 [get_pins -of_objects [get_cells bist_select_*] -filter "direction == output"]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
source constraints/rcm_slice_ports.sdc
