# Timing repair once the tree stands
# The port budgets count from the registers' mean clock arrival, which only
# exists after the tree, so the SDC is read again here with the tree marked
# as built. ORFS has unset SDC_FILE by this stage, hence TCC_SDC_FILE.
source $::env(TCC_HOOKS)/padding.tcl
set ::clock_tree_built 1
read_sdc $::env(TCC_SDC_FILE)
estimate_parasitics -placement

# Shallow upper levels of the tree
# The new nets have no parasitics until they are estimated again, and
# clock_attach.tcl places the mux input by the core registers' mean arrival
# (1.78 ns instead of 3.6 ns without the estimate, trial u5).
source $::env(TCC_HOOKS)/clock_upper.tcl
estimate_parasitics -placement

# SRAM clock pins and the mux input
source $::env(TCC_HOOKS)/clock_attach.tcl
source $::env(TCC_HOOKS)/supplies.tcl
estimate_parasitics -placement
repair_clock_nets
source $::env(TCC_HOOKS)/clock_trunk.tcl
read_sdc $::env(TCC_SDC_FILE)
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
repair_timing_helper
detailed_placement

# Branch balancing on the repaired tree. The SRAM clock pins are then hung
# again on their capture registers' latest leaf, since balancing may have
# delayed a capture register's branch past the one that clocks its macro.
estimate_parasitics -placement
source $::env(TCC_HOOKS)/clock_balance.tcl
source $::env(TCC_HOOKS)/clock_attach.tcl
source $::env(TCC_HOOKS)/supplies.tcl
detailed_placement
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement

check_placement -verbose
source $::env(TCC_HOOKS)/supplies.tcl
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
