# Router settings of the 1.4 GHz grade, on the flow's command line of each of its levels
# (flow/grade.mk), and the hook files whose change redoes the level's floorplan
ROUTER_FLOW_ARGS_rcm_top_1400 := ROUTER_TOP_FLOORPLAN_HOOK=$(CURDIR)/tools/router_top_1400_floorplan.tcl
ROUTER_HOOK_FILES_rcm_top_1400 := tools/router_top_1400_floorplan.tcl
