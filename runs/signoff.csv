name,figure,value
ordesa_mce,bench_cycles_per_pose,12
ordesa_mce,bench_lane_multipliers,4
ordesa_mce,bench_latency_cycles,75
ordesa_mce,bench_workload_end_ns,747487
ordesa_mce,bench_workload_start_ns,660376
ordesa_mce,cell_area_um2,2.70218e+06
ordesa_mce,core_area_um2,5.40454e+06
ordesa_mce,die_area_um2,5.63352e+06
ordesa_mce,excepted_endpoints,20164
ordesa_mce,exceptions,12
ordesa_mce,hold_slack_ns,0.049043
ordesa_mce,max_delays_ns,47.518
ordesa_mce,multicycles,3
ordesa_mce,multiplier_cycles_per_pose,48
ordesa_mce,period_ns,7.518
ordesa_mce,power_mw,166.591
ordesa_mce,setup_slack_ns,0.014412
ordesa_mce,synth_cells,122198
ordesa_mce,timed_endpoints,72112
ordesa_mce,wire_length_um,1.56674e+07
