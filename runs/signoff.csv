name,figure,value
yapok_fht,bench_cycles_per_sample,8
yapok_fht,bench_hop_latency_cycles,2
yapok_fht,bench_offset_error_samples,4
yapok_fht,cell_area_um2,563297
yapok_fht,core_area_um2,1.77682e+06
yapok_fht,die_area_um2,1.88456e+06
yapok_fht,excepted_endpoints,1102
yapok_fht,exceptions,14
yapok_fht,hold_slack_ns,0.04332
yapok_fht,max_delays_ns,6.8
yapok_fht,period_ns,7.14286
yapok_fht,power_mw,39.3172
yapok_fht,setup_slack_ns,0.567197
yapok_fht,synth_cells,29371
yapok_fht,timed_endpoints,24488
yapok_fht,wire_length_um,1.83863e+06
yapok_fht_a1,bench_cycles_per_sample,8
yapok_fht_a1,bench_hop_latency_cycles,2
yapok_fht_a1,bench_offset_error_samples,4
yapok_fht_a1,cell_area_um2,563297
yapok_fht_a1,core_area_um2,1.77682e+06
yapok_fht_a1,die_area_um2,1.88456e+06
yapok_fht_a1,excepted_endpoints,1102
yapok_fht_a1,exceptions,14
yapok_fht_a1,hold_slack_ns,0.043401
yapok_fht_a1,max_delays_ns,6.8
yapok_fht_a1,period_ns,7.14286
yapok_fht_a1,power_mw,39.3225
yapok_fht_a1,setup_slack_ns,0.567198
yapok_fht_a1,synth_cells,29257
yapok_fht_a1,timed_endpoints,24488
yapok_fht_a1,wire_length_um,1.85355e+06
yapok_fht_dual,bench_cycles_per_sample,8
yapok_fht_dual,bench_hop_latency_cycles,2
yapok_fht_dual,bench_offset_error_samples,4
yapok_fht_dual,cell_area_um2,983806
yapok_fht_dual,core_area_um2,2.77695e+06
yapok_fht_dual,die_area_um2,2.91131e+06
yapok_fht_dual,excepted_endpoints,1582
yapok_fht_dual,exceptions,14
yapok_fht_dual,hold_slack_ns,0.047754
yapok_fht_dual,max_delays_ns,6.8
yapok_fht_dual,period_ns,7.14286
yapok_fht_dual,power_mw,72.332
yapok_fht_dual,setup_slack_ns,0.482087
yapok_fht_dual,synth_cells,53376
yapok_fht_dual,timed_endpoints,40786
yapok_fht_dual,wire_length_um,3.04077e+06
yapok_fht_eco,bench_cycles_per_sample,8
yapok_fht_eco,bench_hop_latency_cycles,2
yapok_fht_eco,bench_offset_error_samples,4
yapok_fht_eco,cell_area_um2,563297
yapok_fht_eco,core_area_um2,1.77682e+06
yapok_fht_eco,die_area_um2,1.88456e+06
yapok_fht_eco,excepted_endpoints,1102
yapok_fht_eco,exceptions,14
yapok_fht_eco,hold_slack_ns,0.04332
yapok_fht_eco,max_delays_ns,6.8
yapok_fht_eco,period_ns,6.86813
yapok_fht_eco,power_mw,40.8758
yapok_fht_eco,setup_slack_ns,0.292472
yapok_fht_eco,synth_cells,29371
yapok_fht_eco,timed_endpoints,24488
yapok_fht_eco,wire_length_um,1.83863e+06
yapok_fht_fast,bench_cycles_per_sample,8
yapok_fht_fast,bench_hop_latency_cycles,2
yapok_fht_fast,bench_offset_error_samples,4
yapok_fht_fast,cell_area_um2,578824
yapok_fht_fast,core_area_um2,1.82849e+06
yapok_fht_fast,die_area_um2,1.93775e+06
yapok_fht_fast,excepted_endpoints,1102
yapok_fht_fast,exceptions,14
yapok_fht_fast,hold_slack_ns,0.064206
yapok_fht_fast,max_delays_ns,6.2
yapok_fht_fast,period_ns,6.25
yapok_fht_fast,power_mw,46.5053
yapok_fht_fast,setup_slack_ns,0.446815
yapok_fht_fast,synth_cells,30141
yapok_fht_fast,timed_endpoints,24648
yapok_fht_fast,wire_length_um,1.89449e+06
