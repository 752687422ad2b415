# Slice port budgets, shared by every mode; the mode's file sets period in ps

# Every port is registered next to its pin, while the top's spine register may be a channel
# away, so the slice keeps 40% of the period and leaves 60% outside.
set_load 5 [all_outputs]
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [expr {0.6 * $period}]

# Inputs
set_input_delay {*}$outside -max $budget [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]

# Outputs
set_output_delay {*}$outside -max $budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
