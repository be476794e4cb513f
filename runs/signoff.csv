name,figure,value
ddp_slice,bench_port_mbeat_s,992.3
ddp_slice,bench_rate_end_ns,5709
ddp_slice,bench_verdict_cycles,14
ddp_slice,cell_area_um2,7856.39
ddp_slice,core_area_um2,28082
ddp_slice,die_area_um2,28813.9
ddp_slice,excepted_endpoints,0
ddp_slice,exceptions,2
ddp_slice,hold_slack_ns,0.010967
ddp_slice,period_ns,1
ddp_slice,power_mw,87.8771
ddp_slice,setup_slack_ns,0.009459
ddp_slice,synth_cells,49690
ddp_slice,timed_endpoints,31595
ddp_slice,wire_length_um,415413
ddp_top,bench_port_mbeat_s,992.3
ddp_top,bench_rate_end_ns,5709
ddp_top,bench_verdict_cycles,14
ddp_top,cell_area_um2,7484.45
ddp_top,core_area_um2,324532
ddp_top,die_area_um2,327218
ddp_top,excepted_endpoints,348
ddp_top,exceptions,8
ddp_top,hold_slack_ns,0.002463
ddp_top,max_delays_ns,1
ddp_top,period_ns,1
ddp_top,power_mw,748.557
ddp_top,setup_slack_ns,0.011927
ddp_top,synth_cells,20312
ddp_top,timed_endpoints,33416
ddp_top,wire_length_um,1.28463e+06
