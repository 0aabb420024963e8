name,figure,value
rendezvous_engine,bench_completion_stall_cycles,0
rendezvous_engine,bench_cycles,7781
rendezvous_engine,bench_record_latency_cycles,7
rendezvous_engine,bench_stripe_rate_pct,100
rendezvous_engine,cell_area_um2,9195.55
rendezvous_engine,core_area_um2,34125.6
rendezvous_engine,die_area_um2,35784
rendezvous_engine,excepted_endpoints,4058
rendezvous_engine,exceptions,16
rendezvous_engine,hold_slack_ns,0.0021
rendezvous_engine,max_delays_ns,11.2047
rendezvous_engine,period_ns,1.2047
rendezvous_engine,power_mw,127.076
rendezvous_engine,setup_slack_ns,0.025857
rendezvous_engine,synth_cells,58895
rendezvous_engine,timed_endpoints,39580
rendezvous_engine,wire_length_um,684608
rendezvous_engine-eco,bench_completion_stall_cycles,0
rendezvous_engine-eco,bench_cycles,7781
rendezvous_engine-eco,bench_record_latency_cycles,7
rendezvous_engine-eco,bench_stripe_rate_pct,100
rendezvous_engine-eco,cell_area_um2,9195.55
rendezvous_engine-eco,changed_cells_pct,0.316151
rendezvous_engine-eco,core_area_um2,34125.6
rendezvous_engine-eco,die_area_um2,35784
rendezvous_engine-eco,excepted_endpoints,4058
rendezvous_engine-eco,exceptions,16
rendezvous_engine-eco,hold_slack_ns,0.002179
rendezvous_engine-eco,max_delays_ns,11.2047
rendezvous_engine-eco,period_ns,1.2047
rendezvous_engine-eco,power_mw,127.311
rendezvous_engine-eco,setup_slack_ns,0.018125
rendezvous_engine-eco,synth_cells,58895
rendezvous_engine-eco,timed_endpoints,39580
rendezvous_engine-eco,wire_length_um,684608
