# The resizer may have upsized the fixed read capture registers where they
# stand, so they are released for legalization, which moves them a few sites
# at most. Tie cells keep their padding.
source $::env(TCC_HOOKS)/padding.tcl

foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "FIRM"} continue
    if {[regexp {^u_lane[01]/u_[a-z0-9]+_ram/(read_data|read_data_q|read_pending_q)([^a-z0-9_]|$)} [$inst getName]]} {
        $inst setPlacementStatus PLACED
    }
}
