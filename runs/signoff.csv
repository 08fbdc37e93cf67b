name,figure,value
quartzite_puc,bench_group_cycles,16384
quartzite_puc,bench_latency_cycles,17
quartzite_puc,cell_area_um2,15500.9
quartzite_puc,core_area_um2,31958.9
quartzite_puc,die_area_um2,34180.7
quartzite_puc,excepted_endpoints,8
quartzite_puc,exceptions,6
quartzite_puc,hold_slack_ns,0.002912
quartzite_puc,max_delays_ns,0.47
quartzite_puc,period_ns,0.941
quartzite_puc,power_mw,122.199
quartzite_puc,setup_slack_ns,0.037306
quartzite_puc,synth_cells,118964
quartzite_puc,timed_endpoints,47122
quartzite_puc,wire_length_um,466364
