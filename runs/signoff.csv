name,figure,value
aim,bench_completions_per_kcycle,1000
aim,bench_cycles,81985
aim,bench_fire_latency_max_cycles,8
aim,bench_one_bank_completions_per_kcycle,956
aim,bench_shared_vector_completions_per_kcycle,1000
aim,bench_workload_end_ns,50526
aim,bench_workload_start_ns,20523
aim,cell_area_um2,14251.8
aim,core_area_um2,46828.9
aim,die_area_um2,47769.4
aim,excepted_endpoints,340
aim,exceptions,32
aim,hold_slack_ns,0.012218
aim,logic_power_mw,10.4457
aim,max_delays_ns,1
aim,period_ns,1
aim,power_mw,35.8664
aim,setup_slack_ns,0.041413
aim,synth_cells,78987
aim,timed_endpoints,66808
aim,wire_length_um,653554
