# Top placement hook: setup repair on the legal placement, so that placement is judged on repaired
# timing; hold waits for the tree
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
estimate_parasitics -placement
