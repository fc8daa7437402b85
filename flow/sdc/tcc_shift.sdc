# tcc scan shift mode on sky130_fd_sc_hd
source /opt/signoff/sdc.tcl

set shift_period 50.0

# core_clk drives every chain
create_clock -name core_clk -period $shift_period [get_ports core_clk]
set_clock_uncertainty -setup 0.37 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test mode on: u_hclk_mux gives the fabric domain core_clk, so hclk drives
# nothing, and the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports test_mode]

# Shift: every clock gate is open through its test enable and every scan
# flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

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

# Every port is timed against core_clk in this mode.
set shift_outside [at_mean_arrival core_clk]

# West edge, hit lanes
set hit_inputs [get_ports {hit0_valid hit0_data[*] hit1_valid hit1_data[*]}]
set hit_outputs [get_ports {hit0_ready hit1_ready}]
set_input_delay {*}$shift_outside -max 5.6 $hit_inputs
set_input_delay {*}$shift_outside -min 0.0 $hit_inputs
set_output_delay {*}$shift_outside -max 5.6 $hit_outputs
set_output_delay {*}$shift_outside -min 0.0 $hit_outputs

# East edge, cluster output
set cluster_inputs [get_ports cluster_ready]
set cluster_outputs [get_ports {cluster_valid cluster_data[*]}]
set_input_delay {*}$shift_outside -max 5.0 $cluster_inputs
set_input_delay {*}$shift_outside -min 0.0 $cluster_inputs
set_output_delay {*}$shift_outside -max 5.0 $cluster_outputs
set_output_delay {*}$shift_outside -min 0.0 $cluster_outputs

# South edge, scan access at 40% of the shift period
set scan_budget [expr {0.4 * $shift_period}]
set scan_inputs [get_ports {scan_en test_mode scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$shift_outside -max $scan_budget $scan_inputs
set_input_delay {*}$shift_outside -min 0.0 $scan_inputs
set_output_delay {*}$shift_outside -max $scan_budget $scan_outputs
set_output_delay {*}$shift_outside -min 0.0 $scan_outputs

# South edge, AHB-Lite
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$shift_outside -max 10.0 $ahb_inputs
set_input_delay {*}$shift_outside -min 0.0 $ahb_inputs
set_output_delay {*}$shift_outside -max 10.0 $ahb_outputs
set_output_delay {*}$shift_outside -min 0.0 $ahb_outputs

# Raw resets
# With the synchronizers bypassed, each reset reaches the asynchronous pins
# of its whole domain directly. It is asserted and released asynchronously,
# so it is bounded by one shift period and has no hold requirement.
set_max_delay -ignore_clock_latency $shift_period -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency $shift_period -from [get_ports hresetn]
set_false_path -hold -from [get_ports hresetn]
