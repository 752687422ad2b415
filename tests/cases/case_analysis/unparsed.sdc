# Slice, functional mode with a select query that the check can't read
set period 833
source constraints/rcm_slice_clock.sdc

# Functional mode: scan shift off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_pins -hierarchical bist_select_*/QN]
