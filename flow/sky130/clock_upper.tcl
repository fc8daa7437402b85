# Upper levels of the core clock tree, rebuilt shallow
# The tree builder puts two root buffers ahead of the gates, five H-tree
# levels between each gate and its leaf buffers, and six delay buffers ahead
# of the free branch to match the gated ones (4.56 ns at ss at the tree stage
# of run r8, before balancing). We keep its leaf buffers with their sink
# clusters and replace everything above them. One root buffer beside the
# gates drives the three gates and a buffer for the free branch. Below each
# gate a clkbuf_16 drives region buffers, each region up to six spine
# buffers, and each spine up to 16 leaves. The free branch has regions only.
# Groups come from bisecting at the median of the longer side, so each has
# about the same number of loads and a compact area. The balancer afterwards
# delays the free branch.
set spine_leaves 16
set region_loads 6
if {[info exists ::env(TCC_SPINE_LEAVES)]} {
    set spine_leaves $::env(TCC_SPINE_LEAVES)
}
if {[info exists ::env(TCC_REGION_LOADS)]} {
    set region_loads $::env(TCC_REGION_LOADS)
}

proc tcc_is_clock_buffer {inst} {
    return [regexp {__clkbuf_} [[$inst getMaster] getName]]
}

proc tcc_is_clock_gate {inst} {
    return [regexp {__sdlclkp_} [[$inst getMaster] getName]]
}

proc tcc_output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc tcc_input_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Leaf buffers drive at least one load that is neither a clock buffer nor a
# clock gate. The buffers above them are inner, and the gates met on the way
# are collected as stops.
proc tcc_walk {net leaves_name inner_name stops_name} {
    upvar $leaves_name leaves
    upvar $inner_name inner
    upvar $stops_name stops
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[tcc_is_clock_gate $inst]} {
            lappend stops $iterm
            continue
        }
        if {![tcc_is_clock_buffer $inst]} {
            error "clock_upper.tcl: [$inst getName] hangs directly on [$net getName]"
        }
        set out [tcc_output_net $inst]
        set leaf 0
        foreach load [$out getITerms] {
            set load_inst [$load getInst]
            if {![$load isOutputSignal] && ![tcc_is_clock_buffer $load_inst] && ![tcc_is_clock_gate $load_inst]} {
                set leaf 1
                break
            }
        }
        if {$leaf} {
            lappend leaves $inst
        } else {
            lappend inner $inst
            tcc_walk $out leaves inner stops
        }
    }
}

proc tcc_centre {insts} {
    set x 0.0
    set y 0.0
    foreach inst $insts {
        lassign [$inst getLocation] ix iy
        set x [expr {$x + $ix}]
        set y [expr {$y + $iy}]
    }
    set count [llength $insts]
    return [list [expr {int($x / $count)}] [expr {int($y / $count)}]]
}

# Median bisection along the longer side until each group is small enough
proc tcc_bisect {insts limit} {
    if {[llength $insts] <= $limit} {
        return [list $insts]
    }
    set xs {}
    set ys {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set index [expr {$width >= $height ? 0 : 1}]
    set keyed {}
    foreach inst $insts {
        lappend keyed [list [lindex [$inst getLocation] $index] $inst]
    }
    set sorted {}
    foreach entry [lsort -integer -index 0 $keyed] {
        lappend sorted [lindex $entry 1]
    }
    set half [expr {[llength $sorted] / 2}]
    return [concat [tcc_bisect [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                [tcc_bisect [lrange $sorted $half end] $limit]]
}

proc tcc_new_buffer {name location input_net} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
    set inst [odb::dbInst_create $block $master $name]
    lassign $location x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    [$inst findITerm A] connect $input_net
    return $inst
}

proc tcc_remove_upper {leaves inner} {
    foreach leaf $leaves {
        [tcc_input_iterm $leaf] disconnect
    }
    foreach inst $inner {
        set out [tcc_output_net $inst]
        odb::dbInst_destroy $inst
        if {$out ne "NULL" && [llength [$out getITerms]] == 0 && [llength [$out getBTerms]] == 0} {
            odb::dbNet_destroy $out
        }
    }
}

# Regions, and spines if asked, below a top buffer
proc tcc_build_below {name top leaves region_loads spine_leaves} {
    set top_net [tcc_output_net $top]
    set loads $leaves
    set spines 0
    if {$spine_leaves > 0} {
        set loads {}
        foreach group [tcc_bisect $leaves $spine_leaves] {
            set spine [tcc_new_buffer ${name}_spine_$spines [tcc_centre $group] $top_net]
            foreach leaf $group {
                [tcc_input_iterm $leaf] connect [tcc_output_net $spine]
            }
            lappend loads $spine
            incr spines
        }
    }
    set regions 0
    foreach group [tcc_bisect $loads $region_loads] {
        set region [tcc_new_buffer ${name}_region_$regions [tcc_centre $group] $top_net]
        foreach load $group {
            set input [tcc_input_iterm $load]
            $input disconnect
            $input connect [tcc_output_net $region]
        }
        incr regions
    }
    return [list $regions $spines]
}

set block [ord::get_db_block]
set site 460

# Root: from the port to the gates and the free branch's leaves
set port_net [[$block findBTerm core_clk] getNet]
set free_leaves {}
set inner {}
set stops {}
tcc_walk $port_net free_leaves inner stops
if {[llength $stops] != 3} {
    error "clock_upper.tcl: [llength $stops] clock gates below core_clk, 3 expected"
}
foreach stop $stops {
    $stop disconnect
}
tcc_remove_upper $free_leaves $inner
set gate_insts {}
foreach stop $stops {
    lappend gate_insts [$stop getInst]
}
lassign [tcc_centre $gate_insts] cx cy
set root [tcc_new_buffer clkupper_root [list [expr {$cx - 6 * $site}] $cy] $port_net]
foreach stop $stops {
    $stop connect [tcc_output_net $root]
}
set free_top [tcc_new_buffer clkupper_free [list [expr {$cx - 12 * $site}] $cy] [tcc_output_net $root]]
lassign [tcc_build_below clkupper_free $free_top $free_leaves $region_loads 0] regions spines
utl::info FLW 950 "clock_upper.tcl: core_clk [llength $inner] upper buffers replaced by 2 + $regions over [llength $free_leaves] free-branch leaves"

# Gated trees
foreach gate {u_lane0_gate u_lane1_gate u_shared_gate} {
    set gate_inst [$block findInst $gate/u_cell]
    set gate_net [[$gate_inst findITerm GCLK] getNet]
    set leaves {}
    set inner {}
    set stops {}
    tcc_walk $gate_net leaves inner stops
    tcc_remove_upper $leaves $inner

    lassign [$gate_inst getLocation] gx gy
    set top [tcc_new_buffer clkupper_$gate [list [expr {$gx + 4 * $site}] $gy] $gate_net]
    lassign [tcc_build_below clkupper_$gate $top $leaves $region_loads $spine_leaves] regions spines
    utl::info FLW 950 "clock_upper.tcl: [$gate_net getName] [llength $inner] upper buffers replaced by 1 + $regions + $spines over [llength $leaves] leaves"
}
