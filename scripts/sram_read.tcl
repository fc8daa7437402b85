# SRAM read paths at one corner: the worst path from each macro clock pin
# The macro's Liberty is typical only, so every figure here is an estimate.
foreach name {TCC_ODB TCC_LIBS TCC_SDC TCC_SPEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts stderr "sram_read.tcl: $name is not set"
        exit 1
    }
}
read_db $::env(TCC_ODB)
foreach lib $::env(TCC_LIBS) {
    read_liberty $lib
}
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(TCC_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(TCC_SPEF)

set rows {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach port {clk0 clk1} {
        set pin [get_pins -quiet "[$inst getName]/$port"]
        if {$pin eq ""} continue

        # Banks read only through port 1; port 0 reads only on the calibration RAMs
        set data [$inst findITerm "dout[string index $port end]\[0\]"]
        if {$data eq "NULL" || [$data getNet] eq "NULL" || [llength [[$data getNet] getITerms]] < 2} continue
        set paths [find_timing_paths -from $pin -path_delay max -group_path_count 1]
        if {[llength $paths] == 0} {
            puts stderr "sram_read.tcl: no timed path from [$inst getName]/$port"
            exit 1
        }
        set path [lindex $paths 0]
        lappend rows [format "%-36s %8.3f  %s" "[$inst getName]/$port" [get_property $path slack] \
                          [get_full_name [get_property $path endpoint]]]
    }
}
if {[llength $rows] != 8} {
    puts stderr "sram_read.tcl: [llength $rows] macro read ports timed, 8 expected"
    exit 1
}
puts "macro clock pin                       slack_ns  endpoint"
puts [join $rows "\n"]
