# tcc functional mode on IHP SG13G2
source /opt/signoff/sdc.tcl

set core_period 12.475
set fabric_period 20.0

# core_clk
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.37 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# hclk
create_clock -name hclk -period $fabric_period [get_ports hclk]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test mode off: u_hclk_mux passes hclk to the fabric domain and the reset
# synchronizers are in use.
set_case_analysis 0 [get_ports test_mode]

# Scan enable low: the clock gates follow their functional enables. The
# reference is not placed, so no flow needs the shift paths left free.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {core_clk hclk}]
set_load 0.02 [all_outputs]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# West edge, hit lanes
set core_outside [at_mean_arrival core_clk]
set hit_inputs [get_ports {hit0_valid hit0_data[*] hit1_valid hit1_data[*]}]
set hit_outputs [get_ports {hit0_ready hit1_ready}]
set_input_delay {*}$core_outside -max 5.6 $hit_inputs
set_input_delay {*}$core_outside -min 0.0 $hit_inputs
set_output_delay {*}$core_outside -max 5.6 $hit_outputs
set_output_delay {*}$core_outside -min 0.0 $hit_outputs

# East edge, cluster output
set cluster_inputs [get_ports cluster_ready]
set cluster_outputs [get_ports {cluster_valid cluster_data[*]}]
set_input_delay {*}$core_outside -max 5.0 $cluster_inputs
set_input_delay {*}$core_outside -min 0.0 $cluster_inputs
set_output_delay {*}$core_outside -max 5.0 $cluster_outputs
set_output_delay {*}$core_outside -min 0.0 $cluster_outputs

# South edge, scan access at 40% of the core period
set scan_budget [expr {0.4 * $core_period}]
set scan_inputs [get_ports {scan_en test_mode scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$core_outside -max $scan_budget $scan_inputs
set_input_delay {*}$core_outside -min 0.0 $scan_inputs
set_output_delay {*}$core_outside -max $scan_budget $scan_outputs
set_output_delay {*}$core_outside -min 0.0 $scan_outputs

# South edge, AHB-Lite
set fabric_outside [at_mean_arrival hclk]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$fabric_outside -max 10.0 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0.0 $ahb_inputs
set_output_delay {*}$fabric_outside -max 10.0 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0.0 $ahb_outputs

# Crossings between core_clk and hclk
# Only the bridge's request, acknowledge and held words and the core reset
# status cross. The held words stay stable through the handshake and each
# handshake bit passes a two-flop synchronizer, so one period of the receiving
# clock bounds every crossing path. Hold does not apply between the clocks.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency $fabric_period -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]

# Raw resets
# core_rst_n is asserted and released asynchronously and reaches only its
# synchronizer, so it is bounded by one core period and has no hold
# requirement.
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# hresetn is asserted asynchronously and released synchronously to hclk,
# within 30% of the period after the edge (integration notes, Resets). Through
# one gate it holds ahb_hreadyout low while the fabric synchronizer releases,
# so that path is an hclk path between this input budget and the output
# budget, for setup and hold. At the synchronizer its release is timed for
# recovery only: the synchronizer takes a release at any phase.
set reset_budget [expr {0.3 * $fabric_period}]
set_input_delay {*}$fabric_outside -max $reset_budget [get_ports hresetn]
set_input_delay {*}$fabric_outside -min 0.0 [get_ports hresetn]
set_false_path -hold -from [get_ports hresetn] -to [all_registers]
