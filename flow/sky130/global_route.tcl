# Global-route capacity, set here and not in FASTROUTE_TCL, because the
# placer reads the floorplan's adjustments and would inflate cells to match.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
set_routing_layers -signal met1-met4 -clock met3-met4

source $::env(TCC_HOOKS)/padding.tcl
source $::env(TCC_HOOKS)/supplies.tcl
