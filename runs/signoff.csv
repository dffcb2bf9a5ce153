name,figure,value
llrf_core,bench_cycles_per_update,32
llrf_core,bench_flat_end_ns,667963
llrf_core,bench_flat_start_ns,133777
llrf_core,bench_idle_end_ns,717686
llrf_core,bench_idle_start_ns,677686
llrf_core,bench_lanes,2
llrf_core,bench_learn_pass_cycles,4123
llrf_core,bench_loop_latency_cycles,24
llrf_core,bench_partial_end_ns,667963
llrf_core,bench_partial_start_ns,133777
llrf_core,cell_area_um2,1.02951e+06
llrf_core,core_area_um2,3.45992e+06
llrf_core,die_area_um2,3.54203e+06
llrf_core,excepted_endpoints,1774
llrf_core,exceptions,11
llrf_core,hold_slack_ns,0.033132
llrf_core,max_delays_ns,8
llrf_core,period_ns,8.695
llrf_core,power_mw,17.4301
llrf_core,rated_update_cycles,48
llrf_core,setup_slack_ns,0.262664
llrf_core,synth_cells,52888
llrf_core,timed_endpoints,43622
llrf_core,wire_length_um,4.12723e+06
