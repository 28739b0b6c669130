name,figure,value
yapok_fht,bench_cycles_per_sample,8
yapok_fht,bench_hop_latency_cycles,2
yapok_fht,bench_offset_error_samples,4
yapok_fht,cell_area_um2,597375
yapok_fht,core_area_um2,1.77682e+06
yapok_fht,die_area_um2,1.88456e+06
yapok_fht,excepted_endpoints,1098
yapok_fht,exceptions,14
yapok_fht,hold_slack_ns,0.062915
yapok_fht,max_delays_ns,6.8
yapok_fht,period_ns,7.14286
yapok_fht,power_mw,57.2379
yapok_fht,setup_slack_ns,0.596191
yapok_fht,synth_cells,31389
yapok_fht,timed_endpoints,25366
yapok_fht,wire_length_um,1.95204e+06
yapok_fht_dual,bench_cycles_per_sample,8
yapok_fht_dual,bench_hop_latency_cycles,2
yapok_fht_dual,bench_offset_error_samples,4
yapok_fht_dual,cell_area_um2,1.06385e+06
yapok_fht_dual,core_area_um2,2.77695e+06
yapok_fht_dual,die_area_um2,2.91131e+06
yapok_fht_dual,excepted_endpoints,1578
yapok_fht_dual,exceptions,14
yapok_fht_dual,hold_slack_ns,0.045246
yapok_fht_dual,max_delays_ns,6.8
yapok_fht_dual,period_ns,7.14286
yapok_fht_dual,power_mw,102.888
yapok_fht_dual,setup_slack_ns,0.285509
yapok_fht_dual,synth_cells,58128
yapok_fht_dual,timed_endpoints,42588
yapok_fht_dual,wire_length_um,3.24121e+06
yapok_fht_eco,bench_cycles_per_sample,8
yapok_fht_eco,bench_hop_latency_cycles,2
yapok_fht_eco,bench_offset_error_samples,4
yapok_fht_eco,cell_area_um2,597375
yapok_fht_eco,core_area_um2,1.77682e+06
yapok_fht_eco,die_area_um2,1.88456e+06
yapok_fht_eco,excepted_endpoints,1098
yapok_fht_eco,exceptions,14
yapok_fht_eco,hold_slack_ns,0.062915
yapok_fht_eco,max_delays_ns,6.8
yapok_fht_eco,period_ns,6.86813
yapok_fht_eco,power_mw,59.5127
yapok_fht_eco,setup_slack_ns,0.321466
yapok_fht_eco,synth_cells,31389
yapok_fht_eco,timed_endpoints,25366
yapok_fht_eco,wire_length_um,1.95204e+06
