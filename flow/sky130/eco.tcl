# Timing and electrical ECO on the routed database
# Reads the filled database of detailed routing and each corner's parasitics
# that eco_extract.tcl wrote from it, repairs slew and capacitance (setup
# and hold with TCC_ECO_TIMING=1), legalizes only the new and resized cells,
# reroutes the nets whose pins changed or moved, repairs antennas as the
# flow's detailed routing does, fills again and writes 5_route.odb, which
# finishing reads. The stage always starts from 5_3_fillcell.odb, so it can be
# run again without its own output as input.
utl::set_metrics_stage "eco__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
# ORFS's stage scripts each set the platform's dont-use list; a script of
# our own must do it too. Without it, run r12's repair put a
# sky130_fd_sc_hd__probec_p_8 (wire7270), a probe cell with its own met5
# shape, on a long wire, and finishing stopped on PSM-0069 (VDD not connected).
set_dont_use $::env(DONT_USE_CELLS)
source $::env(TCC_HOOKS)/padding.tcl
set ::clock_tree_built 1
read_sdc $::env(TCC_SDC_FILE)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# Each corner's parasitics, extracted from this database by eco_extract.tcl in
# a session of its own and read with -corner, so the fast corner's hold is not
# judged on the slow corner's wires. Extraction in this session (trials e1 to
# e6) was followed by DRT-1010 on nets that the ECO had not touched.
foreach corner {slow fast} {
    read_spef -corner $corner $::env(TCC_ECO_SPEF_DIR)/$corner.spef
}
puts "eco: before"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators -format end

# Placement and connectivity before the repairs
set before_place [dict create]
foreach inst [$block getInsts] {
    dict set before_place [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
proc tcc_net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
set before_pins [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set before_pins [$net getName] [tcc_net_pins $net]
}

remove_fillers
global_route -start_incremental

# Drivers whose nets break the slew or capacitance limit on the extracted
# wires are first sized up one step in their family, with test_mode free. In
# run r5 the repair on placement estimates (below) left the nets of two
# placement buffers, place3778 and place3809, at 1.61 ns and 0.21 pF against
# 1.5 ns and 0.199 pF: their estimates were within its margin.
proc tcc_next_size {master_name} {
    if {![regexp {^(.*_)([0-9]+)$} $master_name -> family size]} {
        return ""
    }
    set best ""
    set best_size 0
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set name [$master getName]
            if {[string first $family $name] != 0} continue
            set rest [string range $name [string length $family] end]
            if {![string is digit -strict $rest]} continue
            if {$rest > $size && ($best eq "" || $rest < $best_size)} {
                set best $name
                set best_size $rest
            }
        }
    }
    return $best
}
proc tcc_extracted_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators -format end
    set text [sta::redirect_string_end]
    set drivers {}
    foreach line [split $text "\n"] {
        if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} continue
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL"} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                dict set drivers "[[$other getInst] getName]/[[$other getMTerm] getName]" $other
            }
        }
    }
    return [dict values $drivers]
}
if {![info exists ::env(TCC_ECO_DESIGN)] || $::env(TCC_ECO_DESIGN)} {
    unset_case_analysis [get_ports test_mode]
    set sized 0
    set buffered 0
    set repeated 0
    set done {}
    foreach driver [tcc_extracted_violators] {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        # An SRAM output cannot be sized, so a buffer beside the pin takes its
        # loads: in run r8 u_lane1/u_cal_ram/u_macro/dout0[11] drove 55 fF
        # of routed wire against the SDC's 27.56 fF for macro pins.
        if {[[$inst getMaster] isBlock]} {
            lassign [$driver getAvgXY] found x y
            set pin_name "[$inst getName]/[[$driver getMTerm] getName]"
            insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [get_nets -of_objects [get_pins $pin_name]] \
                -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
                -buffer_name eco_macro_$buffered -net_name eco_macro_net_$buffered
            utl::info FLW 944 "eco.tcl: buffer eco_macro_$buffered beside $pin_name"
            incr buffered
            continue
        }
        if {[lsearch -exact $done [$inst getName]] >= 0} continue
        lappend done [$inst getName]
        # A net whose farthest load lies more than TCC_ECO_REPEATER_DISTANCE
        # from its driver is wire-bound, and a larger driver hardly helps: in
        # run r15 place4945 (clkbuf_8 to clkbuf_16) and place4959 (buf_6 to
        # buf_8), each driving about 1,440 to 1,510 um to the next placement
        # buffer, went from 2.03 and 1.71 ns to 1.61 and 1.60 ns against
        # 1.5 ns at ss. Such a net gets a buffer halfway to its farthest load,
        # which takes all the loads. Clock nets are left to the sizing.
        lassign [$driver getAvgXY] found dx dy
        set far_x $dx
        set far_y $dy
        set far 0
        foreach other [[$driver getNet] getITerms] {
            if {[$other isOutputSignal]} continue
            lassign [$other getAvgXY] found ox oy
            set distance [expr {abs($ox - $dx) + abs($oy - $dy)}]
            if {$distance > $far} {
                set far $distance
                set far_x $ox
                set far_y $oy
            }
        }
        if {$far > 1000 * $::env(TCC_ECO_REPEATER_DISTANCE) && [[$driver getNet] getSigType] ne "CLOCK"} {
            set pin_name "[$inst getName]/[[$driver getMTerm] getName]"
            insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -net [get_nets -of_objects [get_pins $pin_name]] \
                -location [list [expr {($dx + $far_x) / 2000.0}] [expr {($dy + $far_y) / 2000.0}]] \
                -buffer_name eco_repeater_$repeated -net_name eco_repeater_net_$repeated
            utl::info FLW 952 "eco.tcl: buffer eco_repeater_$repeated halfway along the [expr {$far / 1000.0}] um from $pin_name"
            incr repeated
            continue
        }
        set bigger [tcc_next_size $master]
        if {$bigger eq ""} {
            utl::warn FLW 940 "eco.tcl: [$inst getName] ($master) has no larger size"
            continue
        }
        replace_cell [$inst getName] $bigger
        utl::info FLW 941 "eco.tcl: [$inst getName] sized from $master to $bigger"
        incr sized
    }
    utl::info FLW 942 "eco.tcl: $sized drivers sized up, $repeated long nets buffered halfway and $buffered macro pins buffered on the extracted wires"
    set_case_analysis 0 [get_ports test_mode]
}

# Delay cells in front of the hold endpoints that eco_hold_query.tcl found
# on this database in every mode, one line a pin and corner. The number of
# cells in front of a pin follows from its worst miss at each corner against
# a lower bound of one dlygate4sd3_1's delay there (the Liberty tables'
# lightest load and fastest input give 0.98, 0.50 and 0.34 ns at ss, tt and
# ff; 0.90, 0.45 and 0.30 ns are used). In run r10 the shift-mode misses at
# the fabric registers reached -0.44 ns, more than one cell gives at ff.
# A cell on a pin without setup room would trade the hold miss for a setup
# miss in the functional mode: each cell is allowed 1.3 ns of setup slack at
# ss (its delay with a slow input slew and a wire) beyond 0.5 ns, a pin with
# room for fewer cells gets as many as fit, and one with room for none is
# reported and left for sign-off to judge.
set hold_delay [dict create slow 0.90 typ 0.45 fast 0.30]
set hold_cells [dict create]
set file [open $::env(TCC_ECO_HOLD_PINS)]
foreach line [split [string trim [read $file]] "\n"] {
    if {[string trim $line] eq ""} continue
    # Read as text, not as a Tcl list, so that a backslash in a name stays
    if {![regexp {^(\S+)\s+(\S+)\s+(\S+)$} [string trim $line] -> name corner slack]
        || ![dict exists $hold_delay $corner] || ![string is double -strict $slack]} {
        error "eco.tcl: hold pin line '$line' is not 'pin corner slack'"
    }
    set count [expr {int(ceil(($::env(TCC_ECO_HOLD_MARGIN) - $slack) / [dict get $hold_delay $corner]))}]
    set count [expr {max(1, min(4, $count))}]
    if {![dict exists $hold_cells $name] || [dict get $hold_cells $name] < $count} {
        dict set hold_cells $name $count
    }
}
close $file
set index 0
foreach name [lsort [dict keys $hold_cells]] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        error "eco.tcl: hold pin $name is not in the design"
    }
    set setup [get_property $pin slack_max]
    set count [dict get $hold_cells $name]
    set room [expr {int(floor(($setup - 0.5) / 1.3))}]
    if {$room < 1} {
        utl::warn FLW 949 "eco.tcl: $name has $setup ns of setup slack, too little for a delay cell"
        continue
    }
    if {$room < $count} {
        utl::warn FLW 934 "eco.tcl: $name needs $count delay cells and has setup room for $room"
        set count $room
    }
    set iterm [sta::sta_to_db_pin $pin]
    set location [[$iterm getInst] getLocation]
    for {set cell 0} {$cell < $count} {incr cell} {
        # Each cell goes between the pin and the one before it
        insert_buffer -buffer_cell sky130_fd_sc_hd__dlygate4sd3_1 -net [get_nets -of_objects $pin] \
            -load_pins $pin -location [list [expr {[lindex $location 0] / 1000.0}] [expr {[lindex $location 1] / 1000.0}]] \
            -buffer_name eco_hold_$index -net_name eco_hold_net_$index
        incr index
    }
    utl::info FLW 943 "eco.tcl: $count delay cells in front of $name"
}

# The figures above come from the extracted wires, but the repairs run on
# placement estimates: with the extracted parasitics loaded, a net that
# the repair creates has none (EST-0027), and in trial e8 repair_design then
# put clkbuf_1 cells on long wires that came out at up to 8.5 ns of slew once
# routed. Placement estimates follow each net's Steiner tree; the 30% margin
# stands for the router's detours, as at global routing.
estimate_parasitics -placement
# The flow's SDC holds test_mode at 0, which makes the nets of the test-mode
# reset bypass constant, and the resizer passes over constant nets: in trial
# e9, u_reset_control/_14_ (inv_2, 2,024 um of wire, 2.54 ns on placement
# estimates) stayed as it was. These nets switch in shift mode, which sign-off
# judges, so the repair runs with test_mode free (a trial session then sized
# the inverter to inv_8 and buffered its net).
# TCC_ECO_DESIGN=0 leaves out the slew and capacitance repair (trials)
if {![info exists ::env(TCC_ECO_DESIGN)] || $::env(TCC_ECO_DESIGN)} {
    unset_case_analysis [get_ports test_mode]
    repair_design -slew_margin 30 -cap_margin 30
    set_case_analysis 0 [get_ports test_mode]
}
# Timing repair only with TCC_ECO_TIMING=1: setup and hold are met after
# routing (run r4), and a repair on estimates would judge them on wires that
# are not the routed ones.
if {[info exists ::env(TCC_ECO_TIMING)] && $::env(TCC_ECO_TIMING)} {
    repair_timing -setup -setup_margin 0.05 -repair_tns 100 -sequence "unbuffer,sizeup,swap,buffer"
    repair_timing -hold -hold_margin 0.05
}

# Only new and resized cells move in legalization
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_place $name]} continue
    if {[lindex [dict get $before_place $name] 1] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
# New and resized cells; a tie cell that repair_design adds is unplaced
set moving {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_place $name] ||
        [lindex [dict get $before_place $name] 1] ne [[$inst getMaster] getName]} {
        lappend moving $name
    }
}
utl::info FLW 933 "eco.tcl: [llength $moving] new or resized cells to legalize"

# Tie cells keep one free site on each side (padding.tcl), and the legalizer
# keeps it for the cells it moves. The routed database can hold tie cells
# without it: the flow's post-route antenna rounds run without padding, and in
# run r4 one placed a diode against a tie cell (ANTENNA_5416 beside
# u_lane1/u_bank1_ram/u_macro_52), which stopped trials e4 to e8 at the legality
# check although neither cell had moved. So the legality check below runs
# without the padding, as the flow's checks after routing do, and the padding of
# tie cells that the ECO added or moved is checked here; such a cell without
# it is moved to the nearest gap of its width and two sites.
proc tcc_padding_broken {inst} {
    set block [ord::get_db_block]
    set site 460
    set box [$inst getBBox]
    foreach other [$block getInsts] {
        if {$other eq $inst} continue
        set obox [$other getBBox]
        if {[$obox yMax] <= [$box yMin] || [$obox yMin] >= [$box yMax]} continue
        if {[$obox xMax] > [$box xMin] - $site && [$obox xMin] < [$box xMax] + $site} {
            return 1
        }
    }
    return 0
}
proc tcc_move_to_gap {inst} {
    set block [ord::get_db_block]
    set site 460
    set box [$inst getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set x0 [$box xMin]; set y0 [$box yMin]
    set rows {}
    foreach row [$block getRows] {
        set rbox [$row getBBox]
        lappend rows [list [expr {abs([$rbox yMin] - $y0)}] $row]
    }
    set insts [$block getInsts]
    foreach entry [lrange [lsort -integer -index 0 $rows] 0 40] {
        set row [lindex $entry 1]
        set rbox [$row getBBox]
        set taken {}
        foreach other $insts {
            if {$other eq $inst} continue
            set obox [$other getBBox]
            if {[$obox yMax] <= [$rbox yMin] || [$obox yMin] >= [$rbox yMax]} continue
            lappend taken [list [$obox xMin] [$obox xMax]]
        }
        lappend taken [list [$rbox xMax] [$rbox xMax]]
        set free [$rbox xMin]
        set best {}
        foreach span [lsort -integer -index 0 $taken] {
            lassign $span lo hi
            # a gap from free to lo: the cell sits one site in from each end
            set start [expr {$free + $site}]
            set start [expr {[$rbox xMin] + (($start - [$rbox xMin] + $site - 1) / $site) * $site}]
            if {$start + $width + $site <= $lo} {
                set x [expr {min(max($x0, $start), $lo - $site - $width)}]
                set x [expr {[$rbox xMin] + (($x - [$rbox xMin]) / $site) * $site}]
                if {$x >= $start && ($best eq "" || abs($x - $x0) < abs([lindex $best 0] - $x0))} {
                    set best [list $x]
                }
            }
            set free [expr {max($free, $hi)}]
        }
        if {$best ne ""} {
            $inst setOrient [$row getOrient]
            $inst setLocation [lindex $best 0] [$rbox yMin]
            utl::info FLW 935 "eco.tcl: [$inst getName] moved from [expr {$x0/1000.0}] [expr {$y0/1000.0}] to [expr {[lindex $best 0]/1000.0}] [expr {[$rbox yMin]/1000.0}] for its padding"
            return 1
        }
    }
    return 0
}

detailed_placement
foreach name $moving {
    set inst [$block findInst $name]
    if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} continue
    if {[tcc_padding_broken $inst] && ![tcc_move_to_gap $inst]} {
        utl::error FLW 936 "eco.tcl: no gap found for tie cell $name"
    }
}
foreach inst $locked {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
# TCC_ECO_PLACEMENT_CHECK=0 reports a failed legality check and goes on
# (trials only)
if {[catch {check_placement -verbose} message]} {
    if {![info exists ::env(TCC_ECO_PLACEMENT_CHECK)] || $::env(TCC_ECO_PLACEMENT_CHECK)} {
        error $message
    }
    utl::warn FLW 931 "eco.tcl: placement check failed, going on for the trial: $message"
}

# Wires of nets whose pins changed, moved or were resized are destroyed and
# routed again (run e1 kept the wires of resized cells: DRT-1010, non-orthogonal
# wires, on those nets). Global routing's incremental end leaves wires of its
# own on the nets it routed again (DRT-1010 in trials e2 and e5, with the
# destruction before it only), so they are destroyed once more after it.
proc tcc_destroy_changed {} {
    global before_pins before_place
    set block [ord::get_db_block]
    set touched 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set name [$net getName]
        set changed [expr {![dict exists $before_pins $name] || [dict get $before_pins $name] ne [tcc_net_pins $net]}]
        if {!$changed} {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                # a new, moved or resized cell: a resized cell's pins lie elsewhere
                if {![dict exists $before_place [$inst getName]] ||
                    [dict get $before_place [$inst getName]] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
                    set changed 1
                    break
                }
            }
        }
        if {$changed && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr touched
        }
    }
    return $touched
}
set touched [tcc_destroy_changed]
utl::info FLW 930 "eco.tcl: wires of $touched nets destroyed for rerouting"

# The wires of every signal net of a cell within two sites of a new or
# resized cell in its row are routed again as well. In the ECO of run r5 the
# router stopped with DRT-1231 (no access point) on the reset pin of
# u_lane0/u_region_unit/u_peak_slots/boundary_energy[5], a net that the ECO
# had not changed.
proc tcc_neighbour_nets {names} {
    set block [ord::get_db_block]
    set reach [expr {2 * 460}]
    set rows [dict create]
    foreach other [$block getInsts] {
        dict lappend rows [[$other getBBox] yMin] $other
    }
    set nets {}
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        set box [$inst getBBox]
        if {![dict exists $rows [$box yMin]]} continue
        foreach other [dict get $rows [$box yMin]] {
            set obox [$other getBBox]
            if {[$obox xMax] < [$box xMin] - $reach || [$obox xMin] > [$box xMax] + $reach} continue
            foreach iterm [$other getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                    lappend nets $net
                }
            }
        }
    }
    return [lsort -unique $nets]
}
proc tcc_destroy_instance_wires {inst} {
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr count
        }
    }
    return $count
}
set neighbours 0
foreach net [tcc_neighbour_nets $moving] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr neighbours
    }
}
utl::info FLW 937 "eco.tcl: wires of $neighbours nets of neighbouring cells destroyed"
if {[info exists ::env(TCC_ECO_NO_ACCESS)] && [file exists $::env(TCC_ECO_NO_ACCESS)]} {
    set file [open $::env(TCC_ECO_NO_ACCESS)]
    set listed [lsort -unique [split [string trim [read $file]] "\n"]]
    close $file
    set count 0
    foreach name $listed {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "eco.tcl: $name, listed in $::env(TCC_ECO_NO_ACCESS), is not in the database"
        }
        incr count [tcc_destroy_instance_wires $inst]
    }
    utl::info FLW 939 "eco.tcl: wires of $count nets of [llength $listed] cells listed after DRT-1231 destroyed"
}

# Nets whose kept wire ends on a pin at a gcell line
# The router's windows are bounded by gcell lines. A kept wire that ends on
# such a line, on a pin that reaches across it, puts the pin into the window
# beyond, where the pin has no access point, and the router stops with
# DRT-1231 (net4659 at x = 1400.7 um on entry_q[12]/RESET_B in run r8). These
# nets are routed again.
proc tcc_wire_shapes {wire} {
    set shapes {}
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lappend shapes [list via [[$via getBottomLayer] getName] {*}$box]
                lappend shapes [list via [[$via getTopLayer] getName] {*}$box]
            } else {
                lappend shapes [list wire [[$shape getTechLayer] getName] {*}$box]
            }
        }
    }
    return $shapes
}
proc tcc_pin_boxes {iterm} {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set orient [$inst getOrient]
    set boxes {}
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
            set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
            if {$orient in {MY R180}} {
                lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
            }
            if {$orient in {MX R180}} {
                lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
            }
            lappend boxes [list [$layer getName] [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
        }
    }
    return $boxes
}
proc tcc_boundary_nets {} {
    set block [ord::get_db_block]
    set grid [$block getGCellGrid]
    set lines [list [$grid getGridX] [$grid getGridY]]
    set nets [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
        set shapes {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![[$inst getMaster] isCore]} continue
            lassign [$inst getLocation] x y
            set points {}
            foreach point [$iterm getPrefAccessPoints] {
                lassign [$point getPoint] px py
                lappend points [list [expr {$x + $px}] [expr {$y + $py}]]
            }
            if {$points eq ""} continue
            foreach pin [tcc_pin_boxes $iterm] {
                lassign $pin layer x0 y0 x1 y1
                foreach axis {0 1} low [list $x0 $y0] high [list $x1 $y1] {
                    foreach line [lindex $lines $axis] {
                        if {$line <= $low || $line >= $high} continue
                        set before 0
                        set after 0
                        foreach point $points {
                            set coordinate [lindex $point $axis]
                            if {$coordinate <= $line} { set before 1 }
                            if {$coordinate >= $line} { set after 1 }
                        }
                        if {$before && $after} continue
                        if {$shapes eq ""} {
                            set shapes [tcc_wire_shapes [$net getWire]]
                        }
                        foreach shape $shapes {
                            lassign $shape kind name sx0 sy0 sx1 sy1
                            if {$name ne $layer || $sx1 < $x0 || $sx0 > $x1 || $sy1 < $y0 || $sy0 > $y1} continue
                            set start [lindex [list $sx0 $sy0] $axis]
                            set end [lindex [list $sx1 $sy1] $axis]
                            if {$kind eq "via"} {
                                set ends [expr {($start + $end) / 2 == $line}]
                            } else {
                                set along [expr {$sx1 - $sx0 > $sy1 - $sy0 ? 0 : 1}]
                                set ends [expr {$along == $axis && ($start == $line || $end == $line)}]
                            }
                            if {$ends} {
                                dict set nets $net "[$inst getName]/[[$iterm getMTerm] getName] at [expr {$line / 1000.0}] um"
                                break
                            }
                        }
                    }
                }
            }
        }
    }
    return $nets
}
set boundary 0
dict for {net place} [tcc_boundary_nets] {
    utl::info FLW 938 "eco.tcl: [$net getName] ends on $place"
    odb::dbWire_destroy [$net getWire]
    incr boundary
}
utl::info FLW 938 "eco.tcl: wires of $boundary nets that end on a pin at a gcell line destroyed"


set wires_before [dict create]
foreach net [$block getNets] {
    dict set wires_before [$net getName] [$net getWire]
}
global_route -end_incremental
set made 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL" && (![dict exists $wires_before [$net getName]] || [dict get $wires_before [$net getName]] ne $wire)} {
        odb::dbWire_destroy $wire
        incr made
    }
}
utl::info FLW 932 "eco.tcl: wires of [tcc_destroy_changed] changed nets and $made nets wired by global routing destroyed after it"
source $::env(TCC_HOOKS)/supplies.tcl

set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)]
if {[info exists ::env(OR_SEED)]} {
    lappend route_args -or_seed $::env(OR_SEED)
}

# Should the router stop on a pin without an access point (DRT-1231), the
# pin's cell is added to TCC_ECO_NO_ACCESS and the stage fails; the Makefile
# then runs it again, and the wires of the cells listed there are destroyed
# with the others above. In the ECO of run r5 a second detailed_route in the
# same session, after such a stop, ended with 500 shorts that did not fall in
# 30 iterations.
proc tcc_detailed_route {route_args} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_args} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
        return
    }
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output]
    if {$pins eq "" || ![info exists ::env(TCC_ECO_NO_ACCESS)]} {
        error $message
    }
    set file [open $::env(TCC_ECO_NO_ACCESS) a]
    foreach {line pin} $pins {
        puts $file [string range $pin 0 [expr {[string last / $pin] - 1}]]
    }
    close $file
    error "eco.tcl: detailed routing stopped on [expr {[llength $pins] / 2}] pins without access point (DRT-1231); their cells are listed in $::env(TCC_ECO_NO_ACCESS) for the next run"
}
tcc_detailed_route $route_args

# Antenna rounds
# Each round reroutes the diodes' nets and their neighbours, which can push
# another long net over the ratio. In run r8 the rounds chased the SRAM read
# data nets that climb 430 um on met2 to the histogram (two diodes on
# net5367, then net5280 at 613 against 400 when the rounds ran out). With a
# margin every net near the limit gets its diode in the first round, and the
# rounds go on until none is left.
set rounds 0
while {[check_antennas] && $rounds < $::env(TCC_ECO_ANTENNA_ROUNDS)} {
    repair_antennas -ratio_margin 20
    tcc_detailed_route $route_args
    incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/5_5_eco_antennas.log
if {![design_is_routed]} {
    error "eco.tcl: the design has unrouted nets"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# The after-figures come from eco_extract.tcl on the written database.
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
