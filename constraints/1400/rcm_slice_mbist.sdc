# Slice, memory BIST at 1.4 GHz (the 1.4 GHz grade)
set period 714
source constraints/rcm_slice_clock.sdc

# BIST mode: scan shift off
set_case_analysis 0 [get_ports scan_en]
# BIST mode: the BIST engine drives the SRAMs. bist_sel is registered next to its pin, one
# flop for each SRAM, and those flops select the ports. The flops' only output is inverted,
# so 0 here is select 1.
set_case_analysis 0 [get_pins {bist_select_*/QN}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
source constraints/rcm_slice_ports.sdc
