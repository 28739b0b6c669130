name,figure,value
yapok_fht,bench_cycles_per_sample,8
yapok_fht,bench_hop_latency_cycles,2
yapok_fht,bench_offset_error_samples,4
yapok_fht,cell_area_um2,560619
yapok_fht,core_area_um2,1.77682e+06
yapok_fht,die_area_um2,1.88456e+06
yapok_fht,excepted_endpoints,1098
yapok_fht,exceptions,14
yapok_fht,hold_slack_ns,0.060714
yapok_fht,max_delays_ns,6.8
yapok_fht,period_ns,7.14286
yapok_fht,power_mw,53.0611
yapok_fht,setup_slack_ns,0.488756
yapok_fht,synth_cells,29141
yapok_fht,timed_endpoints,24221
yapok_fht,wire_length_um,1.92183e+06
yapok_fht_dual,bench_cycles_per_sample,8
yapok_fht_dual,bench_hop_latency_cycles,2
yapok_fht_dual,bench_offset_error_samples,4
yapok_fht_dual,cell_area_um2,985277
yapok_fht_dual,core_area_um2,2.77695e+06
yapok_fht_dual,die_area_um2,2.91131e+06
yapok_fht_dual,excepted_endpoints,1578
yapok_fht_dual,exceptions,14
yapok_fht_dual,hold_slack_ns,0.03452
yapok_fht_dual,max_delays_ns,6.8
yapok_fht_dual,period_ns,7.14286
yapok_fht_dual,power_mw,94.0008
yapok_fht_dual,setup_slack_ns,0.685614
yapok_fht_dual,synth_cells,53117
yapok_fht_dual,timed_endpoints,40298
yapok_fht_dual,wire_length_um,2.87307e+06
yapok_fht_eco,bench_cycles_per_sample,8
yapok_fht_eco,bench_hop_latency_cycles,2
yapok_fht_eco,bench_offset_error_samples,4
yapok_fht_eco,cell_area_um2,560619
yapok_fht_eco,core_area_um2,1.77682e+06
yapok_fht_eco,die_area_um2,1.88456e+06
yapok_fht_eco,excepted_endpoints,1098
yapok_fht_eco,exceptions,14
yapok_fht_eco,hold_slack_ns,0.060714
yapok_fht_eco,max_delays_ns,6.8
yapok_fht_eco,period_ns,6.86813
yapok_fht_eco,power_mw,55.1692
yapok_fht_eco,setup_slack_ns,0.392602
yapok_fht_eco,synth_cells,29141
yapok_fht_eco,timed_endpoints,24221
yapok_fht_eco,wire_length_um,1.92183e+06
