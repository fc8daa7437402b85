# Constraints that the CI gate must reject: the functional constraints with
# hresetn bounded by a maximum delay and cut from hold, as if it were released
# asynchronously, so its path to ahb_hreadyout is no longer an hclk path.
source $::env(TCC_ROOT)/flow/sdc/tcc.sdc
set_max_delay -ignore_clock_latency 20.0 -from [get_ports hresetn]
set_false_path -hold -from [get_ports hresetn]
