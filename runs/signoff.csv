name,figure,value
quartzite_puc,bench_group_cycles,16384
quartzite_puc,bench_latency_cycles,20
quartzite_puc,cell_area_um2,13639.9
quartzite_puc,core_area_um2,25988.8
quartzite_puc,die_area_um2,27995.9
quartzite_puc,excepted_endpoints,8
quartzite_puc,exceptions,6
quartzite_puc,hold_slack_ns,0.011691
quartzite_puc,max_delays_ns,0.47
quartzite_puc,period_ns,0.941
quartzite_puc,power_mw,93.6716
quartzite_puc,setup_slack_ns,0.032293
quartzite_puc,synth_cells,95851
quartzite_puc,timed_endpoints,45730
quartzite_puc,wire_length_um,413658
quartzite_puc_config_flag,bench_group_cycles,16384
quartzite_puc_config_flag,bench_latency_cycles,20
quartzite_puc_config_flag,cell_area_um2,12852.5
quartzite_puc_config_flag,core_area_um2,25988.8
quartzite_puc_config_flag,die_area_um2,27995.9
quartzite_puc_config_flag,excepted_endpoints,8
quartzite_puc_config_flag,exceptions,6
quartzite_puc_config_flag,hold_slack_ns,0.003073
quartzite_puc_config_flag,max_delays_ns,0.47
quartzite_puc_config_flag,period_ns,0.941
quartzite_puc_config_flag,power_mw,93.6622
quartzite_puc_config_flag,setup_slack_ns,0.013539
quartzite_puc_config_flag,synth_cells,95856
quartzite_puc_config_flag,timed_endpoints,42580
quartzite_puc_config_flag,wire_length_um,393911
