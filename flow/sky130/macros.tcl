# SRAM rows: lane 0 along the north edge, lane 1 along the south edge
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

set master [[ord::get_db] findMaster $::env(TCC_SRAM)]
set macro_width [expr {[$master getWidth] / double($dbu)}]
set macro_height [expr {[$master getHeight] / double($dbu)}]

set edge_channel $::env(TCC_MACRO_EDGE_CHANNEL)
set channel $::env(TCC_MACRO_CHANNEL)
set west_channel $::env(TCC_WEST_CHANNEL)

set found [get_cells -hierarchical -filter "ref_name == $::env(TCC_SRAM)"]
if {[llength $found] != 6} {
    error "macros.tcl: expected 6 instances of $::env(TCC_SRAM), found [llength $found]"
}

# Each row runs cal, bank 0, bank 1 from west to east. The south row is
# mirrored so that both rows turn port 0 and the low read-address pins
# toward the central band.
foreach lane {0 1} orientation {R0 MX} {
    if {$lane == 0} {
        set rows [expr {floor(($core_top - $edge_channel - $macro_height - $core_bottom) / $row_height)}]
    } else {
        set rows [expr {ceil($edge_channel / $row_height)}]
    }
    set y [expr {$core_bottom + $rows * $row_height}]

    foreach role {cal bank0 bank1} column {0 1 2} {
        set sites [expr {ceil(($west_channel + $column * ($macro_width + $channel)) / $site_width)}]
        set x [expr {$core_left + $sites * $site_width}]
        set name u_lane$lane/u_${role}_ram/u_macro
        place_macro -macro_name $name -location [list $x $y] -orientation $orientation
        [$block findInst $name] setPlacementStatus FIRM
    }
}
