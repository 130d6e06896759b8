name,figure,value
hurghada_wid,bench_cycles,45760
hurghada_wid,bench_line_cycles,2080
hurghada_wid,bench_workload_end_ns,403856
hurghada_wid,bench_workload_start_ns,11015
hurghada_wid,cell_area_um2,1.33506e+06
hurghada_wid,core_area_um2,5.25613e+06
hurghada_wid,die_area_um2,5.31592e+06
hurghada_wid,excepted_endpoints,1310
hurghada_wid,exceptions,20
hurghada_wid,hold_slack_ns,-0.042404
hurghada_wid,max_delays_ns,48.585
hurghada_wid,period_ns,8.585
hurghada_wid,power_mw,63.0751
hurghada_wid,setup_slack_ns,-0.482674
hurghada_wid,synth_cells,111457
hurghada_wid,timed_endpoints,82309
hurghada_wid,wire_length_um,5.45628e+06
