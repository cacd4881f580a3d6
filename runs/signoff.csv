name,figure,value
pre_slice,bench_hit_interval_cycles,2
pre_slice,bench_lookup_latency_cycles,8
pre_slice,bench_miss_interval_cycles,3.456
pre_slice,bench_pinned_decision_interval_cycles,4
pre_slice,bench_random_hit_interval_cycles,2
pre_slice,bench_virus_miss_interval_cycles,4.001
pre_slice,cell_area_um2,8319.2
pre_slice,core_area_um2,19679.5
pre_slice,die_area_um2,20566
pre_slice,excepted_endpoints,0
pre_slice,exceptions,2
pre_slice,hold_slack_ns,0.00663
pre_slice,period_ns,1.111
pre_slice,power_mw,45.0411
pre_slice,setup_slack_ns,0.009844
pre_slice,synth_cells,66893
pre_slice,timed_endpoints,38565
pre_slice,wire_length_um,501966
pre_top,bench_hit_interval_cycles,2
pre_top,bench_lookup_latency_cycles,8
pre_top,bench_miss_interval_cycles,3.456
pre_top,bench_pinned_decision_interval_cycles,4
pre_top,bench_random_hit_interval_cycles,2
pre_top,bench_virus_miss_interval_cycles,4.001
pre_top,cell_area_um2,2546.25
pre_top,core_area_um2,203840
pre_top,die_area_um2,207041
pre_top,excepted_endpoints,1154
pre_top,exceptions,11
pre_top,hold_slack_ns,0.005355
pre_top,max_delays_ns,1.111
pre_top,period_ns,1.111
pre_top,power_mw,367.995
pre_top,setup_slack_ns,0.053609
pre_top,synth_cells,15297
pre_top,timed_endpoints,20043
pre_top,wire_length_um,369896
