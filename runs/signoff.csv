name,figure,value
yapok_fht,bench_cycles_per_sample,8
yapok_fht,bench_hop_latency_cycles,2
yapok_fht,bench_offset_error_samples,4
yapok_fht,cell_area_um2,565278
yapok_fht,core_area_um2,1.77682e+06
yapok_fht,die_area_um2,1.88456e+06
yapok_fht,excepted_endpoints,1102
yapok_fht,exceptions,14
yapok_fht,hold_slack_ns,0.014461
yapok_fht,max_delays_ns,6.8
yapok_fht,period_ns,7.14286
yapok_fht,power_mw,39.622
yapok_fht,setup_slack_ns,0.690628
yapok_fht,synth_cells,29292
yapok_fht,timed_endpoints,24488
yapok_fht,wire_length_um,1.8699e+06
yapok_fht_a1,bench_cycles_per_sample,8
yapok_fht_a1,bench_hop_latency_cycles,2
yapok_fht_a1,bench_offset_error_samples,4
yapok_fht_a1,cell_area_um2,565278
yapok_fht_a1,core_area_um2,1.77682e+06
yapok_fht_a1,die_area_um2,1.88456e+06
yapok_fht_a1,excepted_endpoints,1102
yapok_fht_a1,exceptions,14
yapok_fht_a1,hold_slack_ns,0.014825
yapok_fht_a1,max_delays_ns,6.8
yapok_fht_a1,period_ns,7.14286
yapok_fht_a1,power_mw,39.6233
yapok_fht_a1,setup_slack_ns,0.690628
yapok_fht_a1,synth_cells,29335
yapok_fht_a1,timed_endpoints,24488
yapok_fht_a1,wire_length_um,1.87876e+06
yapok_fht_dual,bench_cycles_per_sample,8
yapok_fht_dual,bench_hop_latency_cycles,2
yapok_fht_dual,bench_offset_error_samples,4
yapok_fht_dual,cell_area_um2,991114
yapok_fht_dual,core_area_um2,2.77695e+06
yapok_fht_dual,die_area_um2,2.91131e+06
yapok_fht_dual,excepted_endpoints,1582
yapok_fht_dual,exceptions,14
yapok_fht_dual,hold_slack_ns,0.064392
yapok_fht_dual,max_delays_ns,6.8
yapok_fht_dual,period_ns,7.14286
yapok_fht_dual,power_mw,73.5101
yapok_fht_dual,setup_slack_ns,0.751413
yapok_fht_dual,synth_cells,53631
yapok_fht_dual,timed_endpoints,40786
yapok_fht_dual,wire_length_um,3.07764e+06
yapok_fht_eco,bench_cycles_per_sample,8
yapok_fht_eco,bench_hop_latency_cycles,2
yapok_fht_eco,bench_offset_error_samples,4
yapok_fht_eco,cell_area_um2,565278
yapok_fht_eco,core_area_um2,1.77682e+06
yapok_fht_eco,die_area_um2,1.88456e+06
yapok_fht_eco,excepted_endpoints,1102
yapok_fht_eco,exceptions,14
yapok_fht_eco,hold_slack_ns,0.014461
yapok_fht_eco,max_delays_ns,6.8
yapok_fht_eco,period_ns,6.86813
yapok_fht_eco,power_mw,41.1927
yapok_fht_eco,setup_slack_ns,0.415903
yapok_fht_eco,synth_cells,29292
yapok_fht_eco,timed_endpoints,24488
yapok_fht_eco,wire_length_um,1.8699e+06
yapok_fht_fast,bench_cycles_per_sample,8
yapok_fht_fast,bench_hop_latency_cycles,2
yapok_fht_fast,bench_offset_error_samples,4
yapok_fht_fast,cell_area_um2,582715
yapok_fht_fast,core_area_um2,1.82849e+06
yapok_fht_fast,die_area_um2,1.93775e+06
yapok_fht_fast,excepted_endpoints,1102
yapok_fht_fast,exceptions,14
yapok_fht_fast,hold_slack_ns,0.068673
yapok_fht_fast,max_delays_ns,6.2
yapok_fht_fast,period_ns,6.25
yapok_fht_fast,power_mw,46.5428
yapok_fht_fast,setup_slack_ns,0.465416
yapok_fht_fast,synth_cells,30206
yapok_fht_fast,timed_endpoints,24648
yapok_fht_fast,wire_length_um,1.90284e+06
