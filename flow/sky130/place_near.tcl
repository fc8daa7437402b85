# place_near: put one cell at the free site nearest to a point and fix it
# Occupied sites are collected once per session from the placed instances.
proc place_near {name x y} {
    global tcc_occupied
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    if {![info exists tcc_occupied]} {
        set tcc_occupied {}
        foreach inst [$block getInsts] {
            if {![$inst isPlaced]} continue
            set box [$inst getBBox]
            dict lappend tcc_occupied [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
        }
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "place_near: no instance $name"
    }
    set width [[$inst getMaster] getWidth]
    set target_x [expr {round($x * $dbu)}]
    set target_y [expr {round($y * $dbu)}]

    set candidates {}
    foreach row [$block getRows] {
        set distance [expr {abs([lindex [$row getOrigin] 1] - $target_y)}]
        lappend candidates [list $distance $row]
    }
    foreach candidate [lsort -integer -index 0 $candidates] {
        set row [lindex $candidate 1]
        set box [$row getBBox]
        set row_y [$box yMin]
        set site_width [[$row getSite] getWidth]
        set first [expr {[$box xMin] + (($target_x - [$box xMin]) / $site_width) * $site_width}]
        set blocked {}
        foreach {y intervals} $tcc_occupied {
            foreach interval $intervals {
                lassign $interval left right top
                if {$y < [$box yMax] && $top > $row_y} {
                    lappend blocked [list $left $right]
                }
            }
        }
        for {set step 0} {$step < 200} {incr step} {
            foreach sign {1 -1} {
                set left [expr {$first + $sign * $step * $site_width}]
                set right [expr {$left + $width}]
                if {$left < [$box xMin] || $right > [$box xMax]} continue
                set free 1
                foreach interval $blocked {
                    if {$left < [lindex $interval 1] && $right > [lindex $interval 0]} {
                        set free 0
                        break
                    }
                }
                if {!$free} continue
                $inst setOrient [$row getOrient]
                $inst setLocation $left $row_y
                $inst setPlacementStatus FIRM
                dict lappend tcc_occupied $row_y [list $left $right [$box yMax]]
                return [list [expr {$left / double($dbu)}] [expr {$row_y / double($dbu)}]]
            }
        }
    }
    error "place_near: no free site near ($x, $y) for $name"
}
