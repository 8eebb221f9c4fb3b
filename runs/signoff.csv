name,figure,value
ustka_rfe-base,bench_egress_cycles_1500,47
ustka_rfe-base,bench_ingress_cycles_1500,47
ustka_rfe-base,bench_latency_cycles,26
ustka_rfe-base,cell_area_um2,30636.6
ustka_rfe-base,core_area_um2,151653
ustka_rfe-base,die_area_um2,155066
ustka_rfe-base,excepted_endpoints,8
ustka_rfe-base,exceptions,10
ustka_rfe-base,hold_slack_ns,0.002933
ustka_rfe-base,max_delays_ns,12.2221
ustka_rfe-base,period_ns,0.7407
ustka_rfe-base,power_mw,377.677
ustka_rfe-base,setup_slack_ns,0.018865
ustka_rfe-base,synth_cells,147926
ustka_rfe-base,timed_endpoints,199004
ustka_rfe-base,wire_length_um,2.62982e+06
ustka_rfe-eco,bench_egress_cycles_1500,47
ustka_rfe-eco,bench_ingress_cycles_1500,47
ustka_rfe-eco,bench_latency_cycles,26
ustka_rfe-eco,cell_area_um2,30664.9
ustka_rfe-eco,core_area_um2,151653
ustka_rfe-eco,die_area_um2,155066
ustka_rfe-eco,eco_cells_added_resized,331
ustka_rfe-eco,excepted_endpoints,8
ustka_rfe-eco,exceptions,10
ustka_rfe-eco,hold_slack_ns,0.002909
ustka_rfe-eco,max_delays_ns,12.2221
ustka_rfe-eco,period_ns,0.7407
ustka_rfe-eco,power_mw,375.316
ustka_rfe-eco,setup_slack_ns,0.014536
ustka_rfe-eco,synth_cells,149233
ustka_rfe-eco,timed_endpoints,199136
ustka_rfe-eco,wire_length_um,2.63512e+06
