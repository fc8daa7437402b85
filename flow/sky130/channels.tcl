# Soft blockages over the channels beside and between the macros
# The channels carry the macros' side pins and the routes from the band to
# the edge strips. Logic that the placer put there had nets into other
# channels, which the router could only take across a macro, and global
# routing overflowed over the macros. The band and the east bay hold the
# logic. Legalization and repair buffers may still use the channels.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {$::env(TCC_MACRO_HALO) * $dbu}]

foreach lane {0 1} {
    set boxes {}
    foreach role {cal bank0 bank1} {
        lappend boxes [[$block findInst u_lane$lane/u_${role}_ram/u_macro] getBBox]
    }
    if {$lane == 0} {
        set bottom [expr {[[lindex $boxes 0] yMin] - $halo}]
        set top [$core yMax]
    } else {
        set bottom [$core yMin]
        set top [expr {[[lindex $boxes 0] yMax] + $halo}]
    }
    set left [$core xMin]
    foreach box $boxes {
        set channel [list [expr {$left / double($dbu)}] [expr {$bottom / double($dbu)}] \
            [expr {[$box xMin] / double($dbu)}] [expr {$top / double($dbu)}]]
        create_blockage -region $channel -soft
        utl::info FLW 906 "channel $channel blocked"
        set left [$box xMax]
    }
}
