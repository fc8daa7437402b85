name,figure,value
tcc,bench_crossing_cycles,256
tcc,bench_idle_end_ns,186769
tcc,bench_idle_start_ns,174295
tcc,bench_load_end_ns,169304
tcc,bench_load_start_ns,140562
tcc,cell_area_um2,709988
tcc,core_area_um2,2.60877e+06
tcc,die_area_um2,2.67894e+06
tcc,excepted_endpoints,9594
tcc,exceptions,15
tcc,hold_slack_ns,0.035345
tcc,max_delays_ns,82.475
tcc,period_ns,12.475
tcc,power_mw,147.128
tcc,setup_slack_ns,0.691307
tcc,synth_cells,59292
tcc,timed_endpoints,76626
tcc,wire_length_um,2.8642e+06
