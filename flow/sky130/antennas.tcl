# Test-mode nets
# The flow's repairs at this stage ran with test_mode held at 0, which leaves
# the test-mode reset bypass nets alone as constants. They switch in shift
# mode, so slew and capacitance are repaired once more with test_mode free.
# Timing repair stays in the functional mode, because with test_mode free the
# fabric registers also see core_clk through u_hclk_mux.
unset_case_analysis [get_ports test_mode]
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 30 -cap_margin 30
detailed_placement
global_route -end_incremental
set_case_analysis 0 [get_ports test_mode]

# Antenna repair with margin
# The flow's own round repairs to the exact ratio. Long nets rerouted by the
# detailed router came back over the limit, so the ratio gets 30% of margin.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
source $::env(TCC_HOOKS)/supplies.tcl
