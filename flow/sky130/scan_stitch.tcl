# Scan chains stitched by location after the first global placement
# Seven chains take the core_clk flops and one the fabric flops, so no chain
# crosses between the asynchronous clocks. The core flops are ordered by
# clock-gate branch and, within a branch, from west to east, then cut into
# seven chains of equal length, so a chain changes branch rarely. Falling-edge
# flops lead their chain, because a rising-edge flop ahead of them would lose
# one bit per shift.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(TCC_SCAN_CHAINS)

# Clock root, branch and inversion of one clock net, traced through the tree.
# Results are kept per net, because every flop on a net shares them.
proc net_source {net} {
    global net_sources
    if {$net eq "NULL"} {
        return [list none free 0]
    }
    set key [$net getId]
    if {![info exists net_sources($key)]} {
        set net_sources($key) [trace_source $net]
    }
    return $net_sources($key)
}

proc clock_source {iterm} {
    lassign [net_source [$iterm getNet]] root branch inverted
    if {[string match CLK_N [[$iterm getMTerm] getName]]} {
        set inverted [expr {!$inverted}]
    }
    return [list $root $branch $inverted]
}

proc trace_source {net} {
    set branch free
    set inverted 0
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
                break
            }
        }
        if {$driver eq ""} {
            foreach port [$net getBTerms] {
                return [list [$port getName] $branch $inverted]
            }
            return [list none $branch $inverted]
        }
        set inst [$driver getInst]
        set inst_name [$inst getName]
        set master [[$inst getMaster] getName]
        if {$inst_name eq "u_hclk_mux/u_cell"} {
            return [list fabric $branch $inverted]
        }
        if {[regexp {^(u_[a-z0-9]+_gate)/u_cell$} $inst_name -> gate]} {
            if {$branch eq "free"} {
                set branch $gate
            }
            set iterm [$inst findITerm CLK]
        } elseif {[regexp {__(clk)?inv} $master]} {
            set inverted [expr {!$inverted}]
            set iterm [$inst findITerm A]
        } elseif {[regexp {__(clk)?buf|__dlygate|__dlymetal} $master]} {
            set iterm [$inst findITerm A]
        } else {
            return [list none $branch $inverted]
        }
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            return [list none $branch $inverted]
        }
        set net [$iterm getNet]
    }
    return [list none $branch $inverted]
}

# Serpentine order through the flops: strips across the region, with the
# direction reversed on every other strip.
proc serpentine {flops} {
    if {[llength $flops] < 2} {
        return $flops
    }
    set xs [lmap flop $flops {lindex $flop 1}]
    set ys [lmap flop $flops {lindex $flop 2}]
    set width [expr {max(1.0, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
    set height [expr {max(1.0, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    set bottom [tcl::mathfunc::min {*}$ys]
    set strip [expr {min(50.0, max(5.0, 2.0 * sqrt($width * $height / [llength $flops])))}]
    set keyed {}
    foreach flop $flops {
        set band [expr {int(([lindex $flop 2] - $bottom) / $strip)}]
        set along [expr {$band % 2 ? -[lindex $flop 1] : [lindex $flop 1]}]
        lappend keyed [list $band $along $flop]
    }
    return [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $item 2}]
}

# Flops and their domains
set branches {}
set fabric {}
set unclocked {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SCD] eq "NULL"} continue
    set scan_data [$inst findITerm SCD]
    if {[$scan_data getNet] ne "NULL"} {
        error "scan_stitch.tcl: [$inst getName] is already stitched"
    }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL"} {
        set clock [$inst findITerm CLK_N]
    }
    lassign [clock_source $clock] root branch falling
    lassign [$inst getLocation] x y
    set flop [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $falling]
    switch -- $root {
        core_clk { dict lappend branches $branch $flop }
        fabric { lappend fabric $flop }
        default { lappend unclocked [$inst getName] }
    }
}
if {[llength $unclocked]} {
    error "scan_stitch.tcl: [llength $unclocked] flops reach neither core_clk nor the fabric clock mux, first [lindex $unclocked 0]"
}
if {![dict size $branches] || ![llength $fabric]} {
    error "scan_stitch.tcl: scan flops are needed in both the core and the fabric domain"
}

# Seven core chains of equal length, branch after branch, and the fabric chain
set core_chains [expr {$chain_count - 1}]
set ordered {}
foreach branch [lsort [dict keys $branches]] {
    foreach flop [lsort -real -index 1 [dict get $branches $branch]] {
        lappend ordered [list $branch $flop]
    }
}
set size [llength $ordered]
if {$size < $core_chains} {
    error "scan_stitch.tcl: only $size core flops for $core_chains chains"
}
set chains {}
for {set slice 0} {$slice < $core_chains} {incr slice} {
    set first [expr {$slice * $size / $core_chains}]
    set last [expr {($slice + 1) * $size / $core_chains - 1}]
    set groups {}
    foreach item [lrange $ordered $first $last] {
        dict lappend groups [lindex $item 0] [lindex $item 1]
    }
    lappend chains [list core [dict keys $groups] [dict values $groups]]
}
lappend chains [list fabric all [list $fabric]]

# Serpentine order in each chain, falling-edge flops first
set orders {}
foreach chain $chains {
    lassign $chain domain branch groups
    set falling {}
    set rising {}
    foreach flops $groups {
        lappend falling {*}[serpentine [lsearch -all -inline -index 3 $flops 1]]
        lappend rising {*}[serpentine [lsearch -all -inline -index 3 $flops 0]]
    }
    lappend orders [lmap flop [concat $falling $rising] {lindex $flop 0}]
}

# A synchronizer's first stage is followed by its own second stage, so that
# its output still feeds that one flop alone. This also keeps every chain
# from ending on a first stage.
set second_stages {}
foreach order $orders {
    foreach inst $order {
        set data [[$inst findITerm D] getNet]
        if {$data ne "NULL"} {
            dict lappend second_stages [$data getId] $inst
        }
    }
}
set moved 0
foreach inst [concat {*}$orders] {
    if {![string match *first_stage_q* [$inst getName]]} continue
    set output [[$inst findITerm Q] getNet]
    if {$output eq "NULL" || ![dict exists $second_stages [$output getId]]} {
        error "scan_stitch.tcl: no second stage found after [$inst getName]"
    }
    set second [lindex [dict get $second_stages [$output getId]] 0]
    set orders [lmap order $orders {lsearch -all -inline -exact -not $order $second}]
    set orders [lmap order $orders {
        set at [lsearch -exact $order $inst]
        expr {$at < 0 ? $order : [linsert $order [expr {$at + 1}] $second]}
    }]
    incr moved
}

# Each chain ends on a rising-edge flop with an asynchronous reset or set,
# so scan_out is known as soon as the reset is applied. A register that also
# has an enable (Yosys names it $_DFFE_PN0P_ or $_DFFE_PN1P_) is preferred:
# it keeps its reset value until it is written, while a free-running register
# loads whatever its logic gives in the first cycles after reset (run r3's
# chain 3 ended on a pipeline register that loaded unknown calibration data).
# The nearest such flop to the end of its chain moves there, otherwise the
# nearest flop with a reset; synchronizer stages stay where they are.
proc has_async_reset {inst} {
    foreach pin {RESET_B SET_B} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal] && ![string match *__conb_* [[[$other getInst] getMaster] getName]]} {
                return 1
            }
        }
        if {[llength [[$iterm getNet] getBTerms]]} {
            return 1
        }
    }
    return 0
}
set paired {}
foreach inst [concat {*}$orders] {
    if {[string match *first_stage_q* [$inst getName]]} {
        dict set paired [$inst getName] 1
        set output [[$inst findITerm Q] getNet]
        dict set paired [[lindex [dict get $second_stages [$output getId]] 0] getName] 1
    }
}
proc chain_end {order paired enabled} {
    for {set at [expr {[llength $order] - 1}]} {$at >= 0} {incr at -1} {
        set inst [lindex $order $at]
        if {[dict exists $paired [$inst getName]]} continue
        # The core reset status is caught asynchronously in the fabric domain,
        # so its capture flop is a crossing's first stage too.
        if {[string match *status_capture_q* [$inst getName]]} continue
        if {[$inst findITerm CLK] eq "NULL"} continue
        if {$enabled && ![regexp {\$_DFFE_PN[01]P_$} [$inst getName]]} continue
        if {[has_async_reset $inst]} {
            return $at
        }
    }
    return -1
}
set enabled_ends 0
set orders [lmap order $orders {
    set pick [chain_end $order $paired 1]
    if {$pick >= 0} {
        incr enabled_ends
    } else {
        set pick [chain_end $order $paired 0]
    }
    if {$pick < 0} {
        error "scan_stitch.tcl: a chain has no rising-edge flop with an asynchronous reset to end on"
    }
    set last [lindex $order $pick]
    concat [lreplace $order $pick $pick] [list $last]
}]

# Stitch and report
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report "chain domain branch length first last"
set index 0
foreach chain $chains order $orders {
    lassign $chain domain branch groups
    if {[string match *first_stage_q* [[lindex $order end] getName]]} {
        error "scan_stitch.tcl: chain $index would end on a synchronizer first stage"
    }
    if {![has_async_reset [lindex $order end]]} {
        error "scan_stitch.tcl: chain $index would end on a flop without a reset"
    }

    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "scan_stitch.tcl: ports scan_in\[$index\] and scan_out\[$index\] are needed"
    }
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $previous
    }
    set position 0
    foreach inst $order {
        [$inst findITerm SCD] connect $previous
        set output [$inst findITerm Q]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain${index}_$position"]
            $output connect $previous
        }
        incr position
    }

    # The RTL ties scan_out low. The port moves to the last flop's output
    # and the tie cell goes if nothing else reads it.
    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
        set readers 0
        set drivers {}
        foreach iterm [$tied getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers [$iterm getInst]
            } else {
                incr readers
            }
        }
        if {$readers == 0} {
            odb::dbNet_destroy $tied
            foreach tie $drivers {
                set used 0
                foreach iterm [$tie getITerms] {
                    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                        set used 1
                    }
                }
                if {!$used && [string match *__conb_* [[$tie getMaster] getName]]} {
                    odb::dbInst_destroy $tie
                }
            }
        }
    }

    puts $report [format "%d %s %s %d %s %s" $index $domain [join $branch +] [llength $order] \
        [[lindex $order 0] getName] [[lindex $order end] getName]]
    incr index
}
close $report
utl::info FLW 904 "scan_stitch.tcl: $index chains stitched, $enabled_ends ending on a register with an enable, $moved synchronizer stages paired, see scan_chains.txt"
