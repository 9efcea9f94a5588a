name,figure,value
churubusco,bench_bunch_rate_khz,6250
churubusco,bench_chan_off_end_ns,1.34271e+06
churubusco,bench_chan_off_start_ns,1.31869e+06
churubusco,bench_full_end_ns,1.1223e+06
churubusco,bench_full_start_ns,1.09828e+06
churubusco,bench_idle_end_ns,86494
churubusco,bench_idle_start_ns,66504
churubusco,bench_record_latency_cycles,14.37
churubusco,cell_area_um2,661311
churubusco,core_area_um2,3.83651e+06
churubusco,die_area_um2,7.0756e+06
churubusco,excepted_endpoints,892
churubusco,exceptions,18
churubusco,hold_slack_ns,0.074322
churubusco,max_delays_ns,7.2
churubusco,multicycles,3
churubusco,period_ns,7.2727
churubusco,power_mw,44.1419
churubusco,setup_slack_ns,0.808919
churubusco,synth_cells,39816
churubusco,timed_endpoints,23640
churubusco,wire_length_um,2.36102e+06
churubusco_150,bench_bunch_rate_khz,6250
churubusco_150,bench_chan_off_end_ns,1.34268e+06
churubusco_150,bench_chan_off_start_ns,1.31866e+06
churubusco_150,bench_full_end_ns,1.12228e+06
churubusco_150,bench_full_start_ns,1.09826e+06
churubusco_150,bench_idle_end_ns,86484
churubusco_150,bench_idle_start_ns,66494
churubusco_150,bench_record_latency_cycles,14.36
churubusco_150,cell_area_um2,661311
churubusco_150,core_area_um2,3.83651e+06
churubusco_150,die_area_um2,7.0756e+06
churubusco_150,excepted_endpoints,892
churubusco_150,exceptions,18
churubusco_150,hold_slack_ns,0.074322
churubusco_150,max_delays_ns,6.6
churubusco_150,multicycles,3
churubusco_150,period_ns,6.6667
churubusco_150,power_mw,45.004
churubusco_150,setup_slack_ns,0.202919
churubusco_150,synth_cells,39816
churubusco_150,timed_endpoints,23640
churubusco_150,wire_length_um,2.36102e+06
