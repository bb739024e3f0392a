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
