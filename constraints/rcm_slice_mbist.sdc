# Slice, memory BIST at 1.2 GHz
set period 833
source constraints/rcm_slice_clock.sdc

# BIST mode: scan shift off
set_case_analysis 0 [get_ports scan_en]
# BIST mode: the BIST engine drives the SRAMs
set_case_analysis 1 [get_ports bist_sel]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
source constraints/rcm_slice_ports.sdc
