# Slice, functional mode without the BIST select's case analysis
set period 833
source constraints/rcm_slice_clock.sdc

# Functional mode: scan shift off
set_case_analysis 0 [get_ports scan_en]
