name,figure,value
ssw_engine,bench_latency_cycles,16
ssw_engine,bench_samples_per_cycle,4
ssw_engine,cell_area_um2,524701
ssw_engine,core_area_um2,5.2446e+06
ssw_engine,die_area_um2,5.40942e+06
ssw_engine,excepted_endpoints,9181
ssw_engine,exceptions,16
ssw_engine,hold_slack_ns,0.078136
ssw_engine,max_delays_ns,13.333
ssw_engine,period_ns,13.333
ssw_engine,power_mw,65.8581
ssw_engine,setup_slack_ns,0.396398
ssw_engine,synth_cells,45862
ssw_engine,timed_endpoints,24122
ssw_engine,wire_length_um,2.79652e+06
ssw_engine_eco1,bench_latency_cycles,16
ssw_engine_eco1,bench_samples_per_cycle,4
ssw_engine_eco1,cell_area_um2,526715
ssw_engine_eco1,core_area_um2,5.2446e+06
ssw_engine_eco1,die_area_um2,5.40942e+06
ssw_engine_eco1,excepted_endpoints,9181
ssw_engine_eco1,exceptions,16
ssw_engine_eco1,hold_slack_ns,0.07806
ssw_engine_eco1,max_delays_ns,13.333
ssw_engine_eco1,period_ns,13.333
ssw_engine_eco1,power_mw,65.9173
ssw_engine_eco1,setup_slack_ns,0.115554
ssw_engine_eco1,synth_cells,45941
ssw_engine_eco1,timed_endpoints,24122
ssw_engine_eco1,wire_length_um,2.83297e+06
