name,figure,value
s2tlb,bench_hit_latency_max_cycles,5
s2tlb,bench_lookup_rate_pct,100
s2tlb,cell_area_um2,8618.54
s2tlb,core_area_um2,41435.7
s2tlb,die_area_um2,43319.7
s2tlb,excepted_endpoints,8848
s2tlb,exceptions,20
s2tlb,hold_slack_ns,0.012901
s2tlb,max_delays_ns,15.8888
s2tlb,period_ns,0.8888
s2tlb,power_mw,136.52
s2tlb,setup_slack_ns,0.035224
s2tlb,synth_cells,45395
s2tlb,timed_endpoints,43730
s2tlb,wire_length_um,560235
s2tlb_1200,bench_hit_latency_max_cycles,5
s2tlb_1200,bench_lookup_rate_pct,100
s2tlb_1200,bench_tracker_wait_max_cycles,405
s2tlb_1200,cell_area_um2,8739.51
s2tlb_1200,core_area_um2,41435.7
s2tlb_1200,die_area_um2,43319.7
s2tlb_1200,excepted_endpoints,9090
s2tlb_1200,exceptions,20
s2tlb_1200,hold_slack_ns,0.009985
s2tlb_1200,max_delays_ns,15.8333
s2tlb_1200,period_ns,0.8333
s2tlb_1200,power_mw,146.098
s2tlb_1200,setup_slack_ns,0.010164
s2tlb_1200,synth_cells,46088
s2tlb_1200,timed_endpoints,44542
s2tlb_1200,wire_length_um,580473
s2tlb_bound_eco,bench_hit_latency_max_cycles,5
s2tlb_bound_eco,bench_lookup_rate_pct,100
s2tlb_bound_eco,bench_tracker_wait_max_cycles,438
s2tlb_bound_eco,cell_area_um2,8918.5
s2tlb_bound_eco,core_area_um2,41435.7
s2tlb_bound_eco,die_area_um2,43319.7
s2tlb_bound_eco,excepted_endpoints,9090
s2tlb_bound_eco,exceptions,20
s2tlb_bound_eco,frozen_instances_moved_or_removed_pct,0.90408
s2tlb_bound_eco,hold_slack_ns,0.010749
s2tlb_bound_eco,max_delays_ns,15.8888
s2tlb_bound_eco,period_ns,0.8888
s2tlb_bound_eco,power_mw,138.066
s2tlb_bound_eco,setup_slack_ns,0.013538
s2tlb_bound_eco,synth_cells,58055
s2tlb_bound_eco,timed_endpoints,44542
s2tlb_bound_eco,wire_length_um,626265
s2tlb_eco,bench_hit_latency_max_cycles,5
s2tlb_eco,bench_lookup_rate_pct,100
s2tlb_eco,cell_area_um2,8720.58
s2tlb_eco,core_area_um2,41435.7
s2tlb_eco,die_area_um2,43319.7
s2tlb_eco,excepted_endpoints,8848
s2tlb_eco,exceptions,20
s2tlb_eco,frozen_instances_moved_or_removed_pct,1.97867
s2tlb_eco,hold_slack_ns,0.010768
s2tlb_eco,max_delays_ns,15.8888
s2tlb_eco,period_ns,0.8888
s2tlb_eco,power_mw,137.525
s2tlb_eco,setup_slack_ns,0.029279
s2tlb_eco,synth_cells,45704
s2tlb_eco,timed_endpoints,44034
s2tlb_eco,wire_length_um,609978
s2tlb_fill_eco,bench_hit_latency_max_cycles,5
s2tlb_fill_eco,bench_lookup_rate_pct,100
s2tlb_fill_eco,cell_area_um2,8743.76
s2tlb_fill_eco,core_area_um2,41435.7
s2tlb_fill_eco,die_area_um2,43319.7
s2tlb_fill_eco,excepted_endpoints,8848
s2tlb_fill_eco,exceptions,20
s2tlb_fill_eco,frozen_instances_moved_or_removed_pct,0.123405
s2tlb_fill_eco,hold_slack_ns,0.010768
s2tlb_fill_eco,max_delays_ns,15.8888
s2tlb_fill_eco,period_ns,0.8888
s2tlb_fill_eco,power_mw,137.612
s2tlb_fill_eco,setup_slack_ns,0.029895
s2tlb_fill_eco,synth_cells,56857
s2tlb_fill_eco,timed_endpoints,44034
s2tlb_fill_eco,wire_length_um,612481
s2tlb_lp,bench_hit_latency_max_cycles,5
s2tlb_lp,bench_lookup_rate_pct,100
s2tlb_lp,bench_tracker_wait_max_cycles,438
s2tlb_lp,cell_area_um2,8586.51
s2tlb_lp,core_area_um2,41435.7
s2tlb_lp,die_area_um2,43319.7
s2tlb_lp,excepted_endpoints,9090
s2tlb_lp,exceptions,20
s2tlb_lp,hold_slack_ns,0.008663
s2tlb_lp,max_delays_ns,15.8888
s2tlb_lp,period_ns,0.8888
s2tlb_lp,power_mw,118.475
s2tlb_lp,setup_slack_ns,0.01391
s2tlb_lp,synth_cells,45916
s2tlb_lp,timed_endpoints,44658
s2tlb_lp,wire_length_um,573404
