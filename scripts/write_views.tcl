# Hand-off views of the finished block, for one corner or one mode
foreach name {TCC_ODB TCC_VIEWS TCC_WORK TCC_SRAM TCC_CORNERS} {
    if {![info exists ::env($name)]} {
        puts stderr "write_views.tcl: $name is not set"
        exit 1
    }
}
set views $::env(TCC_VIEWS)
set work $::env(TCC_WORK)
file mkdir $views $work
set ::clock_tree_built 1

# Corner session: parasitics and timing model
if {[info exists ::env(TCC_CORNER)]} {
    set corner $::env(TCC_CORNER)
    read_db $::env(TCC_ODB)
    read_liberty $::env(TCC_CELLS_$corner)
    read_liberty $::env(TCC_SRAM)

    extract_parasitics -ext_model_file $::env(TCC_RCX_$corner)
    write_spef $views/tcc_$corner.spef

    # write_timing_model adds the clock port's driving cell to every arc, and
    # OpenSTA can't unset a driving cell. The model is therefore timed from a
    # copy of the func constraints without the drivers on the clock ports.
    set source [open $::env(TCC_SDC_func)]
    set lines [split [read $source] "\n"]
    close $source
    set clock_driver {^\s*set_driving_cell\M(?!.*-no_clocks)}
    set dropped [lsearch -all -inline -regexp $lines $clock_driver]
    if {![llength $dropped]} {
        puts stderr "write_views.tcl: no driving cell on the clock ports in $::env(TCC_SDC_func)"
        exit 1
    }
    puts "left out of the model's constraints: [join $dropped "\n"]"
    set model_sdc $work/tcc_model_$corner.sdc
    set copy [open $model_sdc w]
    puts $copy [join [lsearch -all -inline -not -regexp $lines $clock_driver] "\n"]
    close $copy

    # The func mode as sign-off times it, with scan_en held low
    set ::env(SIGNOFF_MODE) func
    read_sdc $model_sdc
    report_worst_slack -max
    report_worst_slack -min
    write_timing_model -library_name tcc_$corner -cell_name tcc $views/tcc_$corner.lib

    # Corner-independent views
    if {$corner eq [lindex $::env(TCC_CORNERS) 0]} {
        write_abstract_lef -bloat_occupied_layers $views/tcc.lef
        write_verilog $views/tcc.v
        write_verilog -include_pwr_gnd $views/tcc_pg.v
    }
    exit 0
}

# Mode session: the constraints as sign-off reads them, at every corner
if {![info exists ::env(TCC_MODE)]} {
    puts stderr "write_views.tcl: set TCC_CORNER or TCC_MODE"
    exit 1
}
set mode $::env(TCC_MODE)
set corners $::env(TCC_CORNERS)
define_corners {*}$corners
foreach corner $corners {
    read_liberty -corner $corner $::env(TCC_CELLS_$corner)
    read_liberty -corner $corner $::env(TCC_SRAM)
}
read_db $::env(TCC_ODB)
foreach corner $corners {
    read_spef -corner $corner $views/tcc_$corner.spef
}

set ::env(SIGNOFF_MODE) $mode
read_sdc $::env(TCC_SDC_$mode)
report_worst_slack -max
report_worst_slack -min
write_sdc -no_timestamp $views/tcc_$mode.sdc
