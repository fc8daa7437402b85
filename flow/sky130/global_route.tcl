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

# Upper clock nets at double width and spacing
# The nets from the pin repeater down to the spines' inputs get the rule on
# met3 and met4, where the router keeps the clock nets above the leaves
# (set_routing_layers -clock). These are the nets that load a rebuilt upper
# buffer or a gate's clock pin. With the spines' own nets as well (360 nets),
# global routing overflowed for 60 iterations and dropped the rule again
# (GRT-0273, trial w5), so the spine nets and the leaves keep the default
# rule. In run r9 the
# lane1 top net took 682 um of met1 and came 0.18 ns later with extraction
# than estimated.
# The rule is off unless TCC_CLOCK_NDR=1: in run r11, with the rule on, 53
# clock nets were open in sign-off's routing and LVS checks and 116 shapes on
# the rule's nets were under the minimum area, while the router reported no
# violation. The cause was not found in that run; the rule stays off until a
# routed trial with it passes sign-off's routing check.
if {[info exists ::env(TCC_CLOCK_NDR)] && $::env(TCC_CLOCK_NDR)} {
    set block [ord::get_db_block]
    if {[$block findNonDefaultRule clock_upper] eq "NULL"} {
        create_ndr -name clock_upper -width {met3 0.6 met4 0.6} -spacing {met3 0.6 met4 0.6}
    }
    set rule [$block findNonDefaultRule clock_upper]
    set upper 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
        foreach iterm [$net getITerms] {
            set name [[$iterm getInst] getName]
            if {![$iterm isOutputSignal] && ([string match clkupper_* $name] \
                    || [regexp {^u_(lane0|lane1|shared)_gate/u_cell$} $name])} {
                $net setNonDefaultRule $rule
                incr upper
                break
            }
        }
    }
    utl::info FLW 951 "global_route.tcl: $upper upper clock nets at double width and spacing"
}
