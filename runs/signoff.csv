name,figure,value
rde,bench_cycles,37103
rde,bench_one_pass_rate_pct,100
rde,bench_pass_rate_pct,99.95
rde,bench_peak_contexts_in_use,3
rde,bench_single_pass_latency_cycles,8
rde,cell_area_um2,9789.65
rde,core_area_um2,55854.7
rde,die_area_um2,55854.7
rde,excepted_endpoints,360
rde,exceptions,14
rde,hold_slack_ns,0.012444
rde,max_delays_ns,1.176
rde,period_ns,1.176
rde,power_mw,108.153
rde,setup_slack_ns,0.074405
rde,synth_cells,46774
rde,timed_endpoints,66884
rde,wire_length_um,787497
rde_1ghz,bench_cycles,40033
rde_1ghz,bench_one_pass_rate_pct,100
rde_1ghz,bench_pass_rate_pct,99.95
rde_1ghz,bench_peak_contexts_in_use,3
rde_1ghz,bench_single_pass_latency_cycles,8
rde_1ghz,cell_area_um2,9790.18
rde_1ghz,core_area_um2,55854.7
rde_1ghz,die_area_um2,55854.7
rde_1ghz,excepted_endpoints,360
rde_1ghz,exceptions,14
rde_1ghz,hold_slack_ns,0.012444
rde_1ghz,max_delays_ns,1
rde_1ghz,period_ns,1
rde_1ghz,power_mw,125.633
rde_1ghz,setup_slack_ns,0.017768
rde_1ghz,synth_cells,46774
rde_1ghz,timed_endpoints,66884
rde_1ghz,wire_length_um,787502
rde_compact,bench_cycles,37103
rde_compact,bench_one_pass_rate_pct,100
rde_compact,bench_pass_rate_pct,99.95
rde_compact,bench_peak_contexts_in_use,3
rde_compact,bench_single_pass_latency_cycles,8
rde_compact,cell_area_um2,9887.89
rde_compact,core_area_um2,44547.6
rde_compact,die_area_um2,44547.6
rde_compact,excepted_endpoints,360
rde_compact,exceptions,14
rde_compact,hold_slack_ns,0.011465
rde_compact,max_delays_ns,1.176
rde_compact,period_ns,1.176
rde_compact,power_mw,108.196
rde_compact,setup_slack_ns,0.103897
rde_compact,synth_cells,46774
rde_compact,timed_endpoints,66884
rde_compact,wire_length_um,780356
rde_eco,bench_cycles,37103
rde_eco,bench_one_pass_rate_pct,100
rde_eco,bench_pass_rate_pct,99.95
rde_eco,bench_peak_contexts_in_use,3
rde_eco,bench_single_pass_latency_cycles,8
rde_eco,cell_area_um2,9790.12
rde_eco,core_area_um2,55854.7
rde_eco,die_area_um2,55854.7
rde_eco,eco_changed_cells_pct,0.978416
rde_eco,excepted_endpoints,360
rde_eco,exceptions,14
rde_eco,hold_slack_ns,0.012444
rde_eco,max_delays_ns,1.176
rde_eco,period_ns,1.176
rde_eco,power_mw,108.172
rde_eco,setup_slack_ns,0.06179
rde_eco,synth_cells,46774
rde_eco,timed_endpoints,66884
rde_eco,wire_length_um,790520
rde_metal_eco,bench_cycles,37103
rde_metal_eco,bench_one_pass_rate_pct,100
rde_metal_eco,bench_pass_rate_pct,99.95
rde_metal_eco,bench_peak_contexts_in_use,3
rde_metal_eco,bench_single_pass_latency_cycles,8
rde_metal_eco,cell_area_um2,9790.12
rde_metal_eco,core_area_um2,55854.7
rde_metal_eco,die_area_um2,55854.7
rde_metal_eco,excepted_endpoints,360
rde_metal_eco,exceptions,14
rde_metal_eco,hold_slack_ns,0.01245
rde_metal_eco,max_delays_ns,1.176
rde_metal_eco,period_ns,1.176
rde_metal_eco,power_mw,108.185
rde_metal_eco,setup_slack_ns,0.063448
rde_metal_eco,synth_cells,46673
rde_metal_eco,timed_endpoints,66888
rde_metal_eco,wire_length_um,790726
