name,figure,value
spc,bench_candidate_interval_cycles,16
spc,bench_lanes,4
spc,bench_latency_cycles,44
spc,bench_power_from_ns,25627.5
spc,bench_power_to_ns,54427.5
spc,cell_area_um2,1.04029e+06
spc,core_area_um2,4.60969e+06
spc,die_area_um2,4.70384e+06
spc,excepted_endpoints,20082
spc,exceptions,22
spc,hold_slack_ns,0.039716
spc,lane_cycles_per_candidate,64
spc,latency_beyond_pairing_cycles,28
spc,max_delays_ns,7.5
spc,period_ns,7.5
spc,power_mw,62.7431
spc,setup_slack_ns,0.188404
spc,synth_cells,46371
spc,timed_endpoints,84189
spc,wire_length_um,3.93433e+06
spc-eco1,bench_candidate_interval_cycles,16
spc-eco1,bench_lanes,4
spc-eco1,bench_latency_cycles,44
spc-eco1,bench_power_from_ns,25627.5
spc-eco1,bench_power_to_ns,54427.5
spc-eco1,cell_area_um2,1.03862e+06
spc-eco1,core_area_um2,4.60969e+06
spc-eco1,die_area_um2,4.70384e+06
spc-eco1,excepted_endpoints,20126
spc-eco1,exceptions,23
spc-eco1,hold_slack_ns,0.047151
spc-eco1,lane_cycles_per_candidate,64
spc-eco1,latency_beyond_pairing_cycles,28
spc-eco1,max_delays_ns,7.5
spc-eco1,period_ns,7.5
spc-eco1,power_mw,62.3884
spc-eco1,setup_slack_ns,0.441217
spc-eco1,synth_cells,46524
spc-eco1,timed_endpoints,84387
spc-eco1,wire_length_um,3.94557e+06
spc8,bench_candidate_interval_cycles,8
spc8,bench_lanes,8
spc8,bench_latency_cycles,36
spc8,bench_power_from_ns,23227.5
spc8,bench_power_to_ns,37627.5
spc8,candidates_per_us,16.6667
spc8,cell_area_um2,1.23124e+06
spc8,core_area_um2,5.01954e+06
spc8,die_area_um2,5.11496e+06
spc8,excepted_endpoints,22062
spc8,exceptions,22
spc8,hold_slack_ns,0.031303
spc8,max_delays_ns,7.5
spc8,period_ns,7.5
spc8,power_mw,84.8553
spc8,setup_slack_ns,0.442943
spc8,synth_cells,56025
spc8,timed_endpoints,93123
spc8,wire_length_um,4.51215e+06
spc8-eco1,bench_candidate_interval_cycles,8
spc8-eco1,bench_lanes,8
spc8-eco1,bench_latency_cycles,36
spc8-eco1,bench_power_from_ns,23227.5
spc8-eco1,bench_power_to_ns,37627.5
spc8-eco1,candidates_per_us,16.6667
spc8-eco1,cell_area_um2,1.2161e+06
spc8-eco1,core_area_um2,5.01954e+06
spc8-eco1,die_area_um2,5.11496e+06
spc8-eco1,excepted_endpoints,22106
spc8-eco1,exceptions,23
spc8-eco1,hold_slack_ns,0.050017
spc8-eco1,max_delays_ns,7.5
spc8-eco1,period_ns,7.5
spc8-eco1,power_mw,84.0272
spc8-eco1,setup_slack_ns,0.765738
spc8-eco1,synth_cells,56269
spc8-eco1,timed_endpoints,93321
spc8-eco1,wire_length_um,4.61567e+06
