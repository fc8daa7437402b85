# Global-route capacity, set here and not in FASTROUTE_TCL, because the
# placer reads the floorplan's adjustments and would inflate cells to match.
# After the tree and its hold buffers, 0.45 and 0.35 on met1 and met2 left
# the centre of the band overflowing by 26,000, so less is held back there.
# With 0.3 and 0.25 the overflow still fell by only a quarter in the last
# ten of thirty iterations, so the router gets more of both.
# TCC_GRT_ADJUST and TCC_CLOCK_LAYERS override them for a trial run.
set adjustments {met1 0.25 met2 0.2 met3 0.05 met4 0.05}
set ::env(GLOBAL_ROUTE_ARGS) "-congestion_iterations 60 -congestion_report_iter_step 5 -verbose"
if {[info exists ::env(TCC_GRT_ADJUST)]} {
    set adjustments $::env(TCC_GRT_ADJUST)
}
foreach {layer adjustment} $adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set clock_layers met3-met4
if {[info exists ::env(TCC_CLOCK_LAYERS)]} {
    set clock_layers $::env(TCC_CLOCK_LAYERS)
}
set_routing_layers -signal met1-met4 -clock $clock_layers

# Slew and capacitance repair at this stage with 30% of margin: it works on
# global-route parasitics, and run r4's sign-off, on extracted wires, found 943
# slew and 49 capacitance pins over the limit at ss that this repair had left
# (e.g. an inv_2 on 2,024 um of reset wire). The flow's repair_design_helper
# reads these two settings; they are set here so that placement, which also
# reads them, is unchanged.
set ::env(SLEW_MARGIN) 30
set ::env(CAP_MARGIN) 30

source $::env(TCC_HOOKS)/padding.tcl
source $::env(TCC_HOOKS)/supplies.tcl
