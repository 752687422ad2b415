# Slice constraints for placement, tree and routing at 1.2 GHz
set period 833
source constraints/rcm_slice_clock.sdc

# scan_en and bist_sel stay free here, unlike in the modes' files, so that the
# flow repairs hold on the shift and BIST paths too, at the functional clock.

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
source constraints/rcm_slice_ports.sdc

# scan_en and bist_sel hold still in every mode at speed and switch only between
# modes or in shift at 100 MHz, so their trees to some 9,000 flops and 1,100 SRAM
# selects get the whole period here rather than the 40% of a port budget.
set_input_delay {*}$outside -max 0 [get_ports {scan_en bist_sel}]
