# CI gate after global placement: constraints, macros and supplies
# Run as: TCC_ODB=... TCC_SDC_FILE=... TCC_KIT=... openroad -exit ci_checks.tcl
set failures {}
proc verdict {name ok detail} {
    global failures
    puts [format "%-4s %-24s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} {
        lappend failures $name
    }
}

foreach variable {TCC_ODB TCC_SDC_FILE TCC_KIT PDK_ROOT} {
    if {![info exists ::env($variable)]} {
        puts "FAIL ci_checks: $variable is not set"
        exit 1
    }
}
foreach file [list $::env(TCC_ODB) $::env(TCC_SDC_FILE)] {
    if {![file readable $file]} {
        puts "FAIL ci_checks: cannot read $file"
        exit 1
    }
}

# Design at the slow corner
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $::env(TCC_KIT)/sky130_sram_1kbyte_1rw1r_32x256_8.lib
read_db $::env(TCC_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Constraints that match nothing
utl::teeStringBegin
set read_error [catch {read_sdc $::env(TCC_SDC_FILE)} message]
set log [utl::teeStringEnd]
set unmatched [regexp -all -inline -line {^.*WARNING STA.*$} $log]
if {$read_error} {
    verdict sdc_read 0 $message
} else {
    verdict sdc_read 1 [file tail $::env(TCC_SDC_FILE)]
}
verdict sdc_matches [expr {[llength $unmatched] == 0}] "[llength $unmatched] warnings while reading the SDC"
foreach line $unmatched {
    puts "     $line"
}

# Unconstrained endpoints, unclocked registers and loops
# The multiple-clock check is left out: it traces the clock network without
# case analysis, so it counts core_clk behind u_hclk_mux although test_mode
# holds the mux on hclk in this mode.
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -loops
set log [utl::teeStringEnd]
set endpoints 0
if {[regexp {(\d+) unconstrained endpoints?} $log -> count]} {
    set endpoints $count
} elseif {[string match "*nconstrained*" $log]} {
    set endpoints -1
}
set other [regexp -all -line {^Warning: There (is|are) \d+} $log]
verdict unconstrained_endpoints [expr {$endpoints == 0}] [expr {$endpoints < 0 ? "check_setup output not understood" : "$endpoints found"}]
verdict check_setup [expr {$other == 0}] "$other other findings (clocks, loops)"

# hresetn is released synchronously to hclk, and its path to ahb_hreadyout
# must be timed as an hclk path for setup and hold: an output-delay check
# captured by hclk, not a maximum delay or a false path.
foreach kind {max min} {
    set ends [find_timing_paths -from [get_ports hresetn] -to [get_ports ahb_hreadyout] -path_delay $kind]
    set detail "no $kind path from hresetn to ahb_hreadyout"
    set ok 0
    if {[llength $ends]} {
        set end [lindex $ends 0]
        set clock [$end target_clk]
        set clock_name [expr {$clock eq "NULL" ? "none" : [get_name $clock]}]
        set ok [expr {[$end is_output_delay] && ![$end is_path_delay] && $clock_name eq "hclk"}]
        set detail "$kind: captured by $clock_name, [expr {[$end is_path_delay] ? "a maximum delay" : [$end is_output_delay] ? "an output delay" : "another check"}], slack [format %.3f [expr {[$end slack] * 1e9}]] ns"
    }
    verdict hresetn_release_$kind $ok $detail
}

# Macros: fixed, inside the core, on the manufacturing grid, apart
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
verdict macro_count [expr {[llength $macros] == 6}] "[llength $macros] SRAM instances"
foreach inst $macros {
    set box [$inst getBBox]
    set problems {}
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend problems "status [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend problems "outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        lappend problems "off the manufacturing grid"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set second [$other getBBox]
        if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
            lappend problems "overlaps [$other getName]"
        }
    }
    verdict macro_legal [expr {![llength $problems]}] "[$inst getName] [join $problems {, }]"
}

# Supplies: every supply pin on a net of its kind, and both grids whole
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            if {$open < 5} {
                puts "     [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
            }
            incr open
        }
    }
}
verdict supply_pins [expr {$open == 0}] "$open supply pins open or on the wrong net"
foreach net {VDD VSS} {
    set grid_error [catch {check_power_grid -net $net -floorplanning} message]
    verdict supply_grid_$net [expr {!$grid_error}] [expr {$grid_error ? $message : "connected"}]
}

if {[llength $failures]} {
    puts "ci_checks: [llength $failures] failed: [join $failures {, }]"
    exit 1
}
puts "ci_checks: all passed"
exit 0
