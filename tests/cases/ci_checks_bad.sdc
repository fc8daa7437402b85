# Constraints that the CI gate must reject: hclk is never created, so the
# fabric registers have no clock, and one port name matches nothing.
create_clock -name core_clk -period 12.475 [get_ports core_clk]
set_input_delay -clock core_clk 2.0 [get_ports hit2_valid]
