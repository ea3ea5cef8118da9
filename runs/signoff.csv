name,figure,value
spc,bench_candidate_interval_cycles,16
spc,bench_lanes,4
spc,bench_latency_cycles,44
spc,bench_power_from_ns,25627.5
spc,bench_power_to_ns,54427.5
spc,cell_area_um2,1.04857e+06
spc,core_area_um2,4.60969e+06
spc,die_area_um2,4.70384e+06
spc,excepted_endpoints,20062
spc,exceptions,22
spc,hold_slack_ns,0.057929
spc,lane_cycles_per_candidate,64
spc,latency_beyond_pairing_cycles,28
spc,max_delays_ns,7.5
spc,period_ns,7.5
spc,power_mw,62.8342
spc,setup_slack_ns,0.369605
spc,synth_cells,46234
spc,timed_endpoints,84099
spc,wire_length_um,3.98674e+06
