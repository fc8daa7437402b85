# tcc functional mode on sky130_fd_sc_hd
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

# Sign-off holds scan_en low in this mode. The flow leaves it free so that
# the shift paths through the scan multiplexers get hold repair as well.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs -no_clocks]
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports {core_clk hclk}]
set_load 0.02 [all_outputs]

# The SRAM address and mask pins carry a 0.04 ns limit in their Liberty that
# no cell meets. They are held to this design limit instead, which equals the
# standard cells' own.
set_max_transition 1.5 [current_design]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has a typical view only, so its delays get 10% each way.
set sram [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -early -cell_delay 0.90 $sram
set_timing_derate -late -cell_delay 1.10 $sram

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
set scan_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max $scan_budget $scan_inputs
set_input_delay {*}$core_outside -min 0.0 $scan_inputs
set_output_delay {*}$core_outside -max $scan_budget $scan_outputs
set_output_delay {*}$core_outside -min 0.0 $scan_outputs

# South edge, AHB-Lite
set fabric_outside [at_mean_arrival hclk]

# Chain 7 runs through the fabric flops, so in this mode its scan pins meet
# hclk registers and take their budget from hclk.
set fabric_scan_budget [expr {0.4 * $fabric_period}]
set_input_delay {*}$fabric_outside -max $fabric_scan_budget [get_ports {scan_in[7]}]
set_input_delay {*}$fabric_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric_outside -max $fabric_scan_budget [get_ports {scan_out[7]}]
set_output_delay {*}$fabric_outside -min 0.0 [get_ports {scan_out[7]}]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$fabric_outside -max 10.0 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0.0 $ahb_inputs
set_output_delay {*}$fabric_outside -max 10.0 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0.0 $ahb_outputs

# Crossings between core_clk and hclk
# Only the bridge's request, acknowledge and held words and the core reset
# status cross. The held words stay stable for the whole handshake and each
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
