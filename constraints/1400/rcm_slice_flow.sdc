# Slice constraints for placement, tree and routing at 1.4 GHz (the 1.4 GHz grade)
set period 714
source constraints/rcm_slice_clock.sdc

# scan_en and the BIST select flops stay free here, unlike in the modes' files, so that
# the flow repairs hold on the shift and BIST paths too, at the functional clock.

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
source constraints/rcm_slice_ports.sdc

# scan_en holds still in every mode at speed and switches only between modes or in shift
# at 100 MHz, so its tree to some 10,000 scan flops gets the whole period here rather than
# the 40% of a port budget.
set_input_delay {*}$outside -max 0 [get_ports scan_en]

# An input's hold counts from the early arrival at the mean register, which moves by a few
# ps from the flow's estimate to the extracted layout, so the flow repairs the inputs with
# 10 ps to spare.
set_input_delay {*}$outside -min -10 [all_inputs -no_clocks]
