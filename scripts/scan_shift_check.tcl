# Scan chains of a tcc database: trace, report and netlist for the shift simulation
set odb_file $::env(SCAN_ODB)
set out $::env(SCAN_OUT)
set chain_count 8

read_db $odb_file
set block [ord::get_db_block]

# Inputs of the next scan flops or the scan output port reached from a net,
# through buffers and inverters. Each target is {kind object inverted}.
proc scan_targets {net} {
    set targets {}
    set pending [list [list $net 0]]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending item]
        lassign $item net inverted
        if {[dict exists $seen [$net getId]]} continue
        dict set seen [$net getId] 1
        foreach port [$net getBTerms] {
            if {[string match {scan_out\[*} [$port getName]]} {
                lappend targets [list port $port $inverted]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD"} {
                lappend targets [list flop $inst $inverted]
                continue
            }
            if {[regexp {__(buf|bufbuf|clkbuf|clkdlybuf[0-9a-z]*|dlygate[0-9a-z]*|dlymetal[0-9a-z]*)_[0-9]+$} $master]} {
                set flip 0
            } elseif {[regexp {__(inv|clkinv|clkinvlp)_[0-9]+$} $master]} {
                set flip 1
            } else {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [list [$output getNet] [expr {$inverted ^ $flip}]]
                }
            }
        }
    }
    return $targets
}

# scan flops
set scan_flops 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
        incr scan_flops
    }
}

# walk each chain from its input port
set chains {}
set on_chain {}
for {set index 0} {$index < $chain_count} {incr index} {
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
        error "scan_shift_check: scan_in\[$index\] is missing or unconnected"
    }
    set net [$scan_in getNet]
    set flops {}
    set inverted 0
    while {1} {
        set targets [scan_targets $net]
        if {[llength $targets] != 1} {
            set last [expr {[llength $flops] ? [[lindex $flops end] getName] : "scan_in\[$index\]"}]
            error "scan_shift_check: chain $index has [llength $targets] successors after $last"
        }
        lassign [lindex $targets 0] kind object flip
        set inverted [expr {$inverted ^ $flip}]
        if {$kind eq "port"} {
            if {[$object getName] ne "scan_out\[$index\]"} {
                error "scan_shift_check: chain $index ends on [$object getName]"
            }
            break
        }
        if {[dict exists $on_chain [$object getName]]} {
            error "scan_shift_check: [$object getName] is reached twice"
        }
        dict set on_chain [$object getName] $index
        lappend flops $object
        set net [[$object findITerm Q] getNet]
        if {$net eq "NULL"} {
            error "scan_shift_check: Q of [$object getName] is unconnected"
        }
    }
    lappend chains [list $flops $inverted]
}

# chain report
set report [open $out/chains.txt w]
puts $report "chain length inverted first last"
set arguments {}
set index 0
foreach chain $chains {
    lassign $chain flops inverted
    puts $report [format "%d %d %d %s %s" $index [llength $flops] $inverted \
        [[lindex $flops 0] getName] [[lindex $flops end] getName]]
    lappend arguments "+length$index=[llength $flops]" "+inverted$index=$inverted"
    incr index
}
close $report
set handle [open $out/chains.args w]
puts $handle [join $arguments "\n"]
close $handle

set chained [dict size $on_chain]
utl::report "scan_shift_check: $chained of $scan_flops scan flops on $chain_count chains"
if {$chained != $scan_flops} {
    error "scan_shift_check: [expr {$scan_flops - $chained}] scan flops are on no chain"
}

# The self-test breaks one link after the trace, so the netlist is one flop
# short on that chain while the report keeps the stitched length.
if {[info exists ::env(SCAN_BREAK)] && $::env(SCAN_BREAK) ne ""} {
    lassign $::env(SCAN_BREAK) chain position
    set flops [lindex $chains $chain 0]
    set skipped [lindex $flops $position]
    set target [lindex $flops [expr {$position + 1}]]
    set source [[$skipped findITerm SCD] getNet]
    set scan_data [$target findITerm SCD]
    $scan_data disconnect
    $scan_data connect $source
    utl::report "scan_shift_check: chain $chain now skips [$skipped getName]"
}

# netlist without cells that have no signal pin
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {$signals == 0} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $out/tcc_scan.v
utl::report "SCAN_TRACE DONE"
