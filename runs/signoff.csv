name,figure,value
rde,bench_cycles,37103
rde,bench_one_pass_rate_pct,100
rde,bench_pass_rate_pct,100.02
rde,bench_peak_contexts_in_use,3
rde,bench_single_pass_latency_cycles,8
rde,cell_area_um2,9454.4
rde,core_area_um2,55854.7
rde,die_area_um2,55854.7
rde,excepted_endpoints,356
rde,exceptions,14
rde,hold_slack_ns,0.003941
rde,max_delays_ns,1.176
rde,period_ns,1.176
rde,power_mw,107.993
rde,setup_slack_ns,0.098072
rde,synth_cells,48058
rde,timed_endpoints,66872
rde,wire_length_um,786160
