# Pin and supply tables of a finished database, as reStructuredText
#
#   TCC_ODB   database, normally the flow's 6_final.odb
#   TCC_OUT   output file
#
#   TCC_ODB=.../6_final.odb TCC_OUT=pins.rst openroad -no_init -threads 2 -exit scripts/pin_table.tcl

foreach name {TCC_ODB TCC_OUT} {
    if {![info exists ::env($name)]} {
        puts stderr "pin_table.tcl: $name is not set"
        exit 1
    }
}
read_db $::env(TCC_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set out [open $::env(TCC_OUT) w]

# Micrometres with thousands separators, to 0.01 um where the third place is 0
proc um {value} {
    set text [format "%.3f" [expr {$value / double($::dbu)}]]
    regsub {0$} $text {} text
    regexp {^(\d+)(\.\d+)$} $text -> whole fraction
    while {[regsub {^(\d+)(\d{3})} $whole {\1,\2} whole]} {}
    return $whole$fraction
}

proc edge_of {box} {
    global die
    if {[$box xMin] <= [$die xMin]} {
        return west
    }
    if {[$box xMax] >= [$die xMax]} {
        return east
    }
    if {[$box yMin] <= [$die yMin]} {
        return south
    }
    if {[$box yMax] >= [$die yMax]} {
        return north
    }
    error "pin_table.tcl: a pin box at ([um [$box xMin]], [um [$box yMin]]) is not on an edge"
}

# Rows of {name edge position ...}: west, east, south, north, then along the edge
proc by_edge {first second} {
    set rank {west 0 east 1 south 2 north 3}
    set order [expr {[dict get $rank [lindex $first 1]] - [dict get $rank [lindex $second 1]]}]
    if {$order == 0} {
        set order [expr {[lindex $first 2] < [lindex $second 2] ? -1 : [lindex $first 2] > [lindex $second 2]}]
    }
    return $order
}

# Signal pins
set pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set edge [edge_of $box]
            if {$edge eq "west" || $edge eq "east"} {
                set along [expr {([$box yMin] + [$box yMax]) / 2}]
            } else {
                set along [expr {([$box xMin] + [$box xMax]) / 2}]
            }
            lappend pins [list [$bterm getName] $edge $along \
                [[$box getTechLayer] getName] "[um [$box getDX]] x [um [$box getDY]]" \
                [string tolower [$bterm getIoType]]]
        }
    }
}

# Ports, one row per bus
foreach pin $pins {
    lassign $pin name edge along layer size direction
    regsub {\[\d+\]$} $name {} port
    set key [list $port $edge $layer $direction]
    if {![info exists count($key)]} {
        set count($key) 0
        set low($key) $along
        set high($key) $along
    }
    incr count($key)
    set low($key) [expr {min($low($key), $along)}]
    set high($key) [expr {max($high($key), $along)}]
}
set ports {}
foreach key [array names count] {
    lassign $key port edge layer direction
    lappend ports [list $port $edge $low($key) $high($key) $layer $direction $count($key)]
}

puts $out ".. list-table:: Signal pins by port"
puts $out "   :header-rows: 1"
puts $out ""
puts $out "   * - Port"
puts $out "     - Direction"
puts $out "     - Pins"
puts $out "     - Edge"
puts $out "     - Layer"
puts $out "     - Centres along the edge (um)"
foreach port [lsort -command by_edge $ports] {
    lassign $port name edge first last layer direction pin_count
    puts $out "   * - ``$name``"
    puts $out "     - $direction"
    puts $out "     - $pin_count"
    puts $out "     - $edge"
    puts $out "     - $layer"
    if {$pin_count == 1} {
        puts $out "     - [um $first]"
    } else {
        puts $out "     - [um $first] to [um $last]"
    }
}
puts $out ""

# Every signal pin
puts $out ".. csv-table:: Signal pin positions"
puts $out "   :header: Pin, Edge, Layer, Centre along the edge (um), Size (um)"
puts $out ""
foreach pin [lsort -command by_edge $pins] {
    lassign $pin name edge along layer size
    puts $out "   ``$name``, $edge, $layer, \"[um $along]\", $size"
}
puts $out ""

# Supply straps
puts $out ".. list-table:: Supply pins"
puts $out "   :header-rows: 1"
puts $out ""
puts $out "   * - Net"
puts $out "     - Layer"
puts $out "     - Straps"
puts $out "     - Width (um)"
puts $out "     - Pitch (um)"
puts $out "     - Extent in x (um)"
puts $out "     - First and last centre in y (um)"
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        continue
    }
    set centres {}
    set layers {}
    set widths {}
    set west_ends {}
    set east_ends {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend centres [expr {([$box yMin] + [$box yMax]) / 2}]
            lappend layers [[$box getTechLayer] getName]
            lappend widths [$box getDY]
            lappend west_ends [$box xMin]
            lappend east_ends [$box xMax]
        }
    }
    set centres [lsort -integer $centres]
    set pitches {}
    for {set index 1} {$index < [llength $centres]} {incr index} {
        lappend pitches [expr {[lindex $centres $index] - [lindex $centres [expr {$index - 1}]]}]
    }

    # Every distinct value is listed, so a strap that breaks the pattern shows in the table.
    puts $out "   * - ``[$bterm getName]``"
    puts $out "     - [join [lsort -unique $layers] {, }]"
    puts $out "     - [llength $centres]"
    puts $out "     - [join [lmap value [lsort -unique -integer $widths] {um $value}] {, }]"
    puts $out "     - [join [lmap value [lsort -unique -integer $pitches] {um $value}] {, }]"
    puts $out "     - [join [lmap value [lsort -unique -integer $west_ends] {um $value}] {, }] to [join [lmap value [lsort -unique -integer $east_ends] {um $value}] {, }]"
    puts $out "     - [um [lindex $centres 0]] and [um [lindex $centres end]]"
}
close $out
