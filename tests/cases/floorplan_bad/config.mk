# Settings with a routing layer and a chain count that the plan does not allow
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met5
export TCC_SCAN_CHAINS = 4
export POST_FLOORPLAN_TCL = $(TCC_HOOKS)/scan_replace.tcl
