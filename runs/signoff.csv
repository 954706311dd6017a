name,figure,value
stq,bench_drain_per_kcycle,1000
stq,bench_load_latency_cycles,6
stq,bench_search_per_kcycle,3000
stq,bench_store_write_per_kcycle,2000
stq,cell_area_um2,9605.65
stq,core_area_um2,23294.4
stq,die_area_um2,23962.5
stq,excepted_endpoints,324
stq,exceptions,15
stq,hold_slack_ns,0.009433
stq,max_delays_ns,1.176
stq,period_ns,1.176
stq,power_mw,73.8991
stq,setup_slack_ns,0.046021
stq,synth_cells,58417
stq,timed_endpoints,42973
stq,wire_length_um,543544
stq_eco,bench_drain_per_kcycle,1000
stq_eco,bench_load_latency_cycles,6
stq_eco,bench_search_per_kcycle,3000
stq_eco,bench_store_write_per_kcycle,2000
stq_eco,cell_area_um2,9613.32
stq_eco,core_area_um2,23294.4
stq_eco,die_area_um2,23962.5
stq_eco,eco_changed_share,0.00279905
stq_eco,excepted_endpoints,324
stq_eco,exceptions,15
stq_eco,hold_slack_ns,0.010987
stq_eco,max_delays_ns,1.176
stq_eco,period_ns,1.176
stq_eco,power_mw,74.4357
stq_eco,setup_slack_ns,0.023036
stq_eco,synth_cells,58417
stq_eco,timed_endpoints,42973
stq_eco,wire_length_um,543622
