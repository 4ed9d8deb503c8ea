name,figure,value
rde,bench_cycles,37103
rde,bench_one_pass_rate_pct,100
rde,bench_pass_rate_pct,99.95
rde,bench_peak_contexts_in_use,3
rde,bench_single_pass_latency_cycles,8
rde,cell_area_um2,9743.48
rde,core_area_um2,55854.7
rde,die_area_um2,55854.7
rde,excepted_endpoints,356
rde,exceptions,14
rde,hold_slack_ns,0.012463
rde,max_delays_ns,1.176
rde,period_ns,1.176
rde,power_mw,108.358
rde,setup_slack_ns,0.108728
rde,synth_cells,48058
rde,timed_endpoints,66872
rde,wire_length_um,786323
rde_1ghz,bench_cycles,40033
rde_1ghz,bench_one_pass_rate_pct,100
rde_1ghz,bench_pass_rate_pct,99.95
rde_1ghz,bench_peak_contexts_in_use,3
rde_1ghz,bench_single_pass_latency_cycles,8
rde_1ghz,cell_area_um2,9743.83
rde_1ghz,core_area_um2,55854.7
rde_1ghz,die_area_um2,55854.7
rde_1ghz,excepted_endpoints,356
rde_1ghz,exceptions,14
rde_1ghz,hold_slack_ns,0.012463
rde_1ghz,max_delays_ns,1
rde_1ghz,period_ns,1
rde_1ghz,power_mw,125.871
rde_1ghz,setup_slack_ns,0.018454
rde_1ghz,synth_cells,48058
rde_1ghz,timed_endpoints,66872
rde_1ghz,wire_length_um,786329
rde_compact,bench_cycles,37103
rde_compact,bench_one_pass_rate_pct,100
rde_compact,bench_pass_rate_pct,99.95
rde_compact,bench_peak_contexts_in_use,3
rde_compact,bench_single_pass_latency_cycles,8
rde_compact,cell_area_um2,9898.77
rde_compact,core_area_um2,44547.6
rde_compact,die_area_um2,44547.6
rde_compact,excepted_endpoints,356
rde_compact,exceptions,14
rde_compact,hold_slack_ns,0.012605
rde_compact,max_delays_ns,1.176
rde_compact,period_ns,1.176
rde_compact,power_mw,108.324
rde_compact,setup_slack_ns,0.085081
rde_compact,synth_cells,48058
rde_compact,timed_endpoints,66872
rde_compact,wire_length_um,780434
rde_eco,bench_cycles,37103
rde_eco,bench_one_pass_rate_pct,100
rde_eco,bench_pass_rate_pct,99.95
rde_eco,bench_peak_contexts_in_use,3
rde_eco,bench_single_pass_latency_cycles,8
rde_eco,cell_area_um2,9743.84
rde_eco,core_area_um2,55854.7
rde_eco,die_area_um2,55854.7
rde_eco,eco_changed_cells_pct,1.02728
rde_eco,excepted_endpoints,356
rde_eco,exceptions,14
rde_eco,hold_slack_ns,0.011136
rde_eco,max_delays_ns,1.176
rde_eco,period_ns,1.176
rde_eco,power_mw,108.368
rde_eco,setup_slack_ns,0.071595
rde_eco,synth_cells,48058
rde_eco,timed_endpoints,66872
rde_eco,wire_length_um,788154
rde_metal_eco,bench_cycles,37103
rde_metal_eco,bench_one_pass_rate_pct,100
rde_metal_eco,bench_pass_rate_pct,99.95
rde_metal_eco,bench_peak_contexts_in_use,3
rde_metal_eco,bench_single_pass_latency_cycles,8
rde_metal_eco,cell_area_um2,9743.84
rde_metal_eco,core_area_um2,55854.7
rde_metal_eco,die_area_um2,55854.7
rde_metal_eco,excepted_endpoints,356
rde_metal_eco,exceptions,14
rde_metal_eco,hold_slack_ns,0.010911
rde_metal_eco,max_delays_ns,1.176
rde_metal_eco,period_ns,1.176
rde_metal_eco,power_mw,108.382
rde_metal_eco,setup_slack_ns,0.071606
rde_metal_eco,synth_cells,46639
rde_metal_eco,timed_endpoints,66876
rde_metal_eco,wire_length_um,788312
