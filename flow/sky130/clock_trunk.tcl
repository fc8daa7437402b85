# Repeaters on the wire from each clock gate to its branch's first buffer
# The tree builder puts a branch's first buffer at the centre of its sinks,
# and the gate beside the root drives the wire to it alone. In run r3 the
# shared gate (sdlclkp_4) drove 815 um to its first buffer; the routed wire
# took 3,436 um, mostly on met1 and met2 (0.69 pF, 4 kOhm), and the shared
# branch came 3 ns after the others at ss. Each gate's wire is cut here into
# pieces of TCC_CLOCK_WIRE um at most (Manhattan, 450 by default), with a clkbuf_16 at each
# cut on the straight line from the gate to the load. repair_clock_nets
# with the same limit would also cut the tree's own upper wires (96 buffers
# on 48 nets in trial c9), which the tree builder had balanced.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set piece 450
if {[info exists ::env(TCC_CLOCK_WIRE)]} {
    set piece $::env(TCC_CLOCK_WIRE)
}
set repeater sky130_fd_sc_hd__clkbuf_16

set inserted 0
foreach gate {u_lane0_gate u_lane1_gate u_shared_gate} {
    set inst [$block findInst $gate/u_cell]
    if {$inst eq "NULL"} {
        error "clock_trunk.tcl: no clock gate $gate/u_cell"
    }
    set output [$inst findITerm GCLK]
    set net [$output getNet]
    if {$net eq "NULL"} {
        error "clock_trunk.tcl: $gate/u_cell/GCLK has no net"
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1} {
        utl::warn FLW 915 "clock_trunk.tcl: [$net getName] has [llength $loads] loads, left as built"
        continue
    }
    lassign [$output getAvgXY] found x0 y0
    lassign [[lindex $loads 0] getAvgXY] found x1 y1
    set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
    set pieces [expr {int(ceil($length / $piece))}]
    # The cut nearest the load first: each insert_buffer takes the load of
    # the net, which keeps the gate's name.
    for {set cut [expr {$pieces - 1}]} {$cut >= 1} {incr cut -1} {
        set fraction [expr {double($cut) / $pieces}]
        set x [expr {($x0 + $fraction * ($x1 - $x0)) / double($dbu)}]
        set y [expr {($y0 + $fraction * ($y1 - $y0)) / double($dbu)}]
        insert_buffer -buffer_cell $repeater -net [$net getName] -location [list $x $y] \
            -buffer_name clktrunk_${gate}_$cut -net_name clktrunk_${gate}_$cut
        incr inserted
    }
    utl::info FLW 916 "clock_trunk.tcl: [$net getName] [format %.0f $length] um, [expr {$pieces - 1}] repeaters"
}
utl::info FLW 917 "clock_trunk.tcl: $inserted repeaters on the gates' wires"

# Repeater beside the clock pin
# Without it the port's driving cell (a clkbuf_8 in the SDC) drives the
# 1,037 um of wire from the west-edge pin to the root buffer at the centre:
# 0.45 ns, and a 0.58 ns slew at the root buffer's input at ss (run r6).
set port [$block findBTerm core_clk]
set port_net [$port getNet]
set pin_box [$port getBBox]
set core [$block getCoreArea]
set pin_x [expr {max([$pin_box xMin], [$core xMin]) / double($dbu) + 5}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
insert_buffer -buffer_cell $repeater -net [$port_net getName] -location [list $pin_x $pin_y] \
    -buffer_name clkport_core_clk -net_name clkport_core_clk
utl::info FLW 920 [format "clock_trunk.tcl: repeater beside the core_clk pin at (%.1f, %.1f)" $pin_x $pin_y]
