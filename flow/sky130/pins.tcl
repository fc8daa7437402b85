# Pin regions by edge, from the data flow
# Lane 0 enters on the north half of the west edge and lane 1 on the south
# half, each next to its own half of the central band. Clusters leave on the
# east edge beside the output stage. The AHB port, hclk and the scan pins sit
# at the east end of the south edge, under the bay that holds the slave.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set middle [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
set core_right [expr {[$core xMax] / double($dbu)}]

proc ports {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_name $port]
        }
    }
    if {![llength $names]} {
        error "pins.tcl: no port matches $patterns"
    }
    return $names
}

proc span {low high} {
    return [format "%.2f-%.2f" $low $high]
}

# West edge
set_io_pin_constraint -pin_names [ports {core_clk core_rst_n}] \
    -region left:[span [expr {$middle - 8}] [expr {$middle + 8}]]
set_io_pin_constraint -pin_names [ports {hit0_valid hit0_data[*] hit0_ready}] \
    -region left:[span [expr {$middle + 12}] [expr {$middle + 140}]]
set_io_pin_constraint -pin_names [ports {hit1_valid hit1_data[*] hit1_ready}] \
    -region left:[span [expr {$middle - 140}] [expr {$middle - 12}]]

# East edge
set_io_pin_constraint -pin_names [ports {cluster_valid cluster_data[*] cluster_ready}] \
    -region right:[span [expr {$middle - 100}] [expr {$middle + 100}]]

# South edge, east end, under the bay
set bay_west 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set bay_west [expr {max($bay_west, [[$inst getBBox] xMax] / double($dbu) + $::env(TCC_MACRO_HALO))}]
    }
}
set_io_pin_constraint -pin_names [ports {hclk hresetn ahb_* scan_en test_mode scan_in[*] scan_out[*]}] \
    -region bottom:[span $bay_west [expr {$core_right - 5}]]
