# Root clock gates and the fabric clock mux, placed and fixed before placement
# The three core gates stand at the centre of the die so that the tree can
# balance their branches against the SRAM clock pins in both rows. The fabric
# gate and the mux stand in the south part of the east bay, next to hclk.
source $::env(TCC_HOOKS)/place_near.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
set right [expr {[$core xMax] / double($dbu)}]
set bottom [expr {[$core yMin] / double($dbu)}]

set targets [list \
    u_lane0_gate/u_cell [expr {$centre_x - 6}] [expr {$centre_y + 3}] \
    u_lane1_gate/u_cell [expr {$centre_x - 6}] [expr {$centre_y - 3}] \
    u_shared_gate/u_cell [expr {$centre_x + 6}] $centre_y \
    u_hclk_mux/u_cell [expr {$right - 90}] [expr {$bottom + 15}] \
    u_ahb_gate/u_cell [expr {$right - 80}] [expr {$bottom + 15}]]

foreach {name x y} $targets {
    set location [place_near $name $x $y]
    utl::info FLW 903 "$name at $location"
}
