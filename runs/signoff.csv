name,figure,value
stlb,bench_cycles,5532
stlb,bench_hit_latency_max,10
stlb,bench_lookups_per_kcycle,8000
stlb,bench_lookups_per_kcycle_own_bank,8000
stlb,bench_lookups_per_kcycle_random,5886
stlb,cell_area_um2,13352
stlb,core_area_um2,116188
stlb,die_area_um2,129212
stlb,excepted_endpoints,151
stlb,exceptions,14
stlb,hold_slack_ns,0.007628
stlb,max_delays_ns,15.909
stlb,period_ns,0.909
stlb,power_mw,453.938
stlb,setup_slack_ns,0.001772
stlb,synth_cells,46443
stlb,timed_endpoints,85772
stlb,wire_length_um,1.51887e+06
stlb-eco,bench_cycles,4091
stlb-eco,bench_hit_latency_max,10
stlb-eco,bench_lookups_per_kcycle,8000
stlb-eco,bench_lookups_per_kcycle_random,5801
stlb-eco,cell_area_um2,13773.3
stlb-eco,core_area_um2,116188
stlb-eco,die_area_um2,129212
stlb-eco,excepted_endpoints,151
stlb-eco,exceptions,14
stlb-eco,hold_slack_ns,0.007314
stlb-eco,max_delays_ns,15.909
stlb-eco,period_ns,0.909
stlb-eco,power_mw,453.433
stlb-eco,setup_slack_ns,0.019232
stlb-eco,synth_cells,47222
stlb-eco,timed_endpoints,85452
stlb-eco,wire_length_um,1.52061e+06
stlb_bank,bench_cycles,4091
stlb_bank,bench_hit_latency_max,10
stlb_bank,bench_lookups_per_kcycle,8000
stlb_bank,bench_lookups_per_kcycle_random,5801
stlb_bank,cell_area_um2,2453.38
stlb_bank,core_area_um2,12363.8
stlb_bank,die_area_um2,12363.8
stlb_bank,excepted_endpoints,0
stlb_bank,exceptions,0
stlb_bank,hold_slack_ns,0.006663
stlb_bank,period_ns,0.909
stlb_bank,power_mw,51.7458
stlb_bank,setup_slack_ns,0.077073
stlb_bank,synth_cells,10284
stlb_bank,timed_endpoints,23004
stlb_bank,wire_length_um,136490
