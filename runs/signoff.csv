name,figure,value
hurghada_wid,bench_bist_from_ns,6837
hurghada_wid,bench_bist_to_ns,623637
hurghada_wid,bench_candidate_share_pct,52.24
hurghada_wid,bench_classified_from_ns,118155
hurghada_wid,bench_classified_to_ns,403856
hurghada_wid,bench_cycles,45760
hurghada_wid,bench_line_cycles,2080
hurghada_wid,bench_low_share_pct,70.24
hurghada_wid,bench_workload_end_ns,403856
hurghada_wid,bench_workload_start_ns,11015
hurghada_wid,cell_area_um2,1.31728e+06
hurghada_wid,core_area_um2,5.25613e+06
hurghada_wid,die_area_um2,5.31592e+06
hurghada_wid,excepted_endpoints,1782
hurghada_wid,exceptions,20
hurghada_wid,hold_slack_ns,0.088942
hurghada_wid,max_delays_ns,48.585
hurghada_wid,period_ns,8.585
hurghada_wid,power_mw,48.9947
hurghada_wid,setup_slack_ns,0.109884
hurghada_wid,synth_cells,112198
hurghada_wid,timed_endpoints,84267
hurghada_wid,wire_length_um,5.6681e+06
