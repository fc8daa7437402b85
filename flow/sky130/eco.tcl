# Timing and electrical ECO on the routed database
# Reads the filled database of detailed routing, extracts each corner's
# parasitics from the routed wires, repairs slew and capacitance, setup and
# hold at both corners, legalizes only the new and resized cells, reroutes the
# nets whose pins changed or moved, fills again and writes 5_route.odb, which
# finishing reads. The stage always starts from 5_3_fillcell.odb, so it can be
# run again without its own output as input.
utl::set_metrics_stage "eco__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
source $::env(TCC_HOOKS)/padding.tcl
set ::clock_tree_built 1
read_sdc $::env(TCC_SDC_FILE)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set spef_dir $::env(RESULTS_DIR)/eco_spef
file mkdir $spef_dir

# Each corner's parasitics in its own extraction, read with -corner, so the
# fast corner's hold is not judged on the slow corner's wires
proc tcc_extract {} {
    global rules spef_dir
    define_process_corner -ext_model_index 0 X
    foreach {corner model} {slow max fast min} {
        extract_parasitics -ext_model_file $rules/rules.openrcx.sky130A.$model.calibre
        write_spef $spef_dir/$corner.spef
    }
    foreach corner {slow fast} {
        read_spef -corner $corner $spef_dir/$corner.spef
    }
}
tcc_extract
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

# TCC_ECO_DESIGN=0 leaves out the slew and capacitance repair (trials)
if {![info exists ::env(TCC_ECO_DESIGN)] || $::env(TCC_ECO_DESIGN)} {
    repair_design -slew_margin 10 -cap_margin 10
}
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -sequence "unbuffer,sizeup,swap,buffer"
repair_timing -hold -hold_margin 0.05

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
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
# TCC_ECO_PLACEMENT_CHECK=0 reports a failed legality check and goes on
# (trials only: trial e4 stopped here on one padding check)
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
detailed_route {*}$route_args

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

tcc_extract
puts "eco: after"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators -format end

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
