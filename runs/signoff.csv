name,figure,value
stq,bench_drain_per_kcycle,1000
stq,bench_load_latency_cycles,6
stq,bench_search_per_kcycle,3000
stq,bench_store_write_per_kcycle,2000
stq,cell_area_um2,9554.78
stq,core_area_um2,23294.4
stq,die_area_um2,23962.5
stq,excepted_endpoints,316
stq,exceptions,15
stq,hold_slack_ns,0.010414
stq,max_delays_ns,1.176
stq,period_ns,1.176
stq,power_mw,73.9528
stq,setup_slack_ns,0.050523
stq,synth_cells,58652
stq,timed_endpoints,42997
stq,wire_length_um,538384
stq_eco,bench_drain_per_kcycle,1000
stq_eco,bench_load_latency_cycles,6
stq_eco,bench_search_per_kcycle,3000
stq_eco,bench_store_write_per_kcycle,2000
stq_eco,cell_area_um2,9562.19
stq_eco,core_area_um2,23294.4
stq_eco,die_area_um2,23962.5
stq_eco,eco_changed_share,0.00349189
stq_eco,excepted_endpoints,316
stq_eco,exceptions,15
stq_eco,hold_slack_ns,0.009533
stq_eco,max_delays_ns,1.176
stq_eco,period_ns,1.176
stq_eco,power_mw,74.4891
stq_eco,setup_slack_ns,0.035302
stq_eco,synth_cells,58652
stq_eco,timed_endpoints,42997
stq_eco,wire_length_um,538380
