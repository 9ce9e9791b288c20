name,figure,value
oxb_tile,cell_area_um2,1449.14
oxb_tile,core_area_um2,2154.89
oxb_tile,die_area_um2,2279.47
oxb_tile,excepted_endpoints,0
oxb_tile,exceptions,2
oxb_tile,hold_slack_ns,0.012016
oxb_tile,period_ns,0.667
oxb_tile,power_mw,5.53238
oxb_tile,setup_slack_ns,0.025347
oxb_tile,synth_cells,7720
oxb_tile,timed_endpoints,6288
oxb_tile,wire_length_um,44906
oxb_top,bench_cycles,7148
oxb_top,bench_latency_data_to_psum,11
oxb_top,bench_sustained_pct,98.7
oxb_top,cell_area_um2,9819.8
oxb_top,core_area_um2,61571.6
oxb_top,die_area_um2,62714.3
oxb_top,excepted_endpoints,336
oxb_top,exceptions,14
oxb_top,hold_slack_ns,0.010569
oxb_top,max_delays_ns,0.667
oxb_top,period_ns,0.667
oxb_top,power_mw,127.396
oxb_top,setup_slack_ns,0.026745
oxb_top,synth_cells,37592
oxb_top,timed_endpoints,74214
oxb_top,wire_length_um,1.33642e+06
oxb_top_eco,bench_cycles,7148
oxb_top_eco,bench_latency_data_to_psum,11
oxb_top_eco,bench_sustained_pct,98.7
oxb_top_eco,cell_area_um2,9674.31
oxb_top_eco,core_area_um2,61571.6
oxb_top_eco,die_area_um2,62714.3
oxb_top_eco,excepted_endpoints,336
oxb_top_eco,exceptions,14
oxb_top_eco,hold_slack_ns,0.003984
oxb_top_eco,max_delays_ns,0.741
oxb_top_eco,period_ns,0.741
oxb_top_eco,power_mw,113.57
oxb_top_eco,setup_slack_ns,0.039648
oxb_top_eco,synth_cells,37445
oxb_top_eco,timed_endpoints,74160
oxb_top_eco,wire_length_um,1.33428e+06
