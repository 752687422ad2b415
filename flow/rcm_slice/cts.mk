# Slice clock tree: skew bounded so that the port registers stay near the mean arrival; repair
# waits for the constraints to be read again with the tree (slice_cts_repair.tcl).
export PRE_CTS_TCL = $(ROOT)/flow/scripts/slice_cts.tcl
export CTS_ARGS = -repair_clock_nets -max_skew 25
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(ROOT)/flow/scripts/slice_cts_repair.tcl
export SLICE_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 10
