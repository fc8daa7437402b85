# Read capture registers at the dout1 pins, and the edge strips kept for them
# Each macro's dout1 pins face the core edge, and its read_data_q registers
# must sit next to them because the data is valid only until the next rising
# edge. Register i is fixed under dout1[i], in one of the three rows nearest
# the macro, and the rest of the strip between the macro and the core edge is
# blocked. Without the blockage the placer filled the strips with lane logic
# whose nets reach the band only by crossing a macro, which blocks met1 to
# met4, and global routing overflowed over every macro. An exclusive region
# per strip made global placement diverge (GPL-0307).
source $::env(TCC_HOOKS)/place_near.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {$::env(TCC_MACRO_HALO) * $dbu}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]

foreach lane {0 1} {
    foreach role {cal bank0 bank1} {
        set wrapper u_lane$lane/u_${role}_ram
        set macro [$block findInst $wrapper/u_macro]
        if {$macro eq "NULL"} {
            error "capture_placement.tcl: no macro $wrapper/u_macro"
        }
        set box [$macro getBBox]
        if {$lane == 0} {
            set bottom [expr {[$box yMax] + $halo}]
            set top [$core yMax]
            set first_row [expr {$bottom / $dbu + $row_height / 2}]
            set step $row_height
        } else {
            set bottom [$core yMin]
            set top [expr {[$box yMin] - $halo}]
            set first_row [expr {$top / $dbu - $row_height / 2}]
            set step [expr {-$row_height}]
        }

        # Synthesis names a register after the wire it drives, so read_data_q
        # appears as read_data.
        set placed 0
        foreach inst [$block getInsts] {
            set inst_name [$inst getName]
            if {[string first $wrapper/ $inst_name] != 0} continue
            set local [string range $inst_name [string length $wrapper/] end]
            if {[regexp {^(read_data|read_data_q)\\?\[([0-9]+)\\?\]} $local -> wire bit]} {
                set pin [[$macro findITerm "dout1\[$bit\]"] getBBox]
                set x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu - [[$inst getMaster] getWidth] / 2.0 / $dbu}]
                set y [expr {$first_row + ($bit % 3) * $step}]
            } elseif {[regexp {^read_pending_q([^a-z0-9_]|$)} $local]} {
                set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
                set y [expr {$first_row + 3 * $step}]
            } else {
                continue
            }
            place_near $inst_name $x $y
            incr placed
        }
        if {$placed != 33} {
            error "capture_placement.tcl: $placed capture registers found in $wrapper, 33 expected"
        }

        set strip [list [expr {[$box xMin] / double($dbu)}] [expr {$bottom / double($dbu)}] \
            [expr {[$box xMax] / double($dbu)}] [expr {$top / double($dbu)}]]
        create_blockage -region $strip -soft
        utl::info FLW 905 "$wrapper: $placed capture registers fixed, strip $strip blocked"
    }
}
