# Router hook after the floorplan of the 1.4 GHz grade's top (ROUTER_TOP_FLOORPLAN_HOOK of that level,
# set in tools/router_grade.mk): the 1.2 GHz grade's hook, then laypnr's repair settings of the grade,
# stored in the database for every later stage. The top has room to spare around its slices (about
# 25,000 um2 free after repair), so repair trades area for period (note RSZ-9933), goes on to close
# the ends within reach when the worst one stays missed (RSZ-9945), and runs more rounds.
source [file join [file dirname [info script]] router_top_floorplan.tcl]
set_opt_config -area_per_period 20 -close_reachable 1 -effort high
