# Slice constraints for placement, tree and routing at 1.2 GHz
set period 833
source constraints/rcm_slice_clock.sdc

# scan_en and bist_sel stay free here, unlike in the modes' files, so that the
# flow repairs hold on the shift and BIST paths too, at the functional clock.

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
source constraints/rcm_slice_ports.sdc
