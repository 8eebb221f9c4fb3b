name,figure,value
ustka_rfe-base,bench_egress_cycles_1500,47
ustka_rfe-base,bench_ingress_cycles_1500,47
ustka_rfe-base,bench_latency_cycles,20
ustka_rfe-base,cell_area_um2,26526.5
ustka_rfe-base,core_area_um2,145284
ustka_rfe-base,die_area_um2,148624
ustka_rfe-base,excepted_endpoints,8
ustka_rfe-base,exceptions,10
ustka_rfe-base,hold_slack_ns,0.003307
ustka_rfe-base,max_delays_ns,12.2221
ustka_rfe-base,period_ns,0.7407
ustka_rfe-base,power_mw,368.362
ustka_rfe-base,setup_slack_ns,0.016054
ustka_rfe-base,synth_cells,123615
ustka_rfe-base,timed_endpoints,177286
ustka_rfe-base,wire_length_um,2.36341e+06
