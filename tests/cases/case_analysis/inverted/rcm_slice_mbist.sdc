# Slice, memory BIST at 1.2 GHz
set period 833
source constraints/rcm_slice_clock.sdc

# BIST mode: scan shift off
set_case_analysis 0 [get_ports scan_en]
# BIST mode: the BIST engine drives the SRAMs. bist_sel is registered next to its pin, one
# flop for each SRAM, and those flops select the ports.
set_case_analysis 1 [get_pins -of_objects [get_cells bist_select_*] -filter "direction == output"]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
source constraints/rcm_slice_ports.sdc
