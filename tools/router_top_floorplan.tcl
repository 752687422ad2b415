# Router hook after the top's floorplan (sourced by flow/scripts/top_floorplan.tcl through
# ROUTER_TOP_FLOORPLAN_HOOK, which tools/tools.mk exports): laypnr's keep-logic setting, stored in
# the database for every later stage, lets repair size and buffer but rebuild no logic, so that the
# isolation clamps u_clamp0 to u_clamp7 reach the final netlist as the RTL's gates (run 040)
set_opt_config -keep_logic 1
