# Slice, scan shift at 100 MHz
set period 10000
source constraints/rcm_slice_clock.sdc

# Shift mode: every flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
source constraints/rcm_slice_ports.sdc
