name,figure,value
churubusco,bench_bunch_rate_khz,6250
churubusco,bench_chan_off_end_ns,1.34271e+06
churubusco,bench_chan_off_start_ns,1.31869e+06
churubusco,bench_full_end_ns,1.1223e+06
churubusco,bench_full_start_ns,1.09828e+06
churubusco,bench_idle_end_ns,86494
churubusco,bench_idle_start_ns,66504
churubusco,bench_record_latency_cycles,14.37
churubusco,cell_area_um2,648414
churubusco,core_area_um2,3.83651e+06
churubusco,die_area_um2,7.0756e+06
churubusco,excepted_endpoints,892
churubusco,exceptions,18
churubusco,hold_slack_ns,0.078298
churubusco,max_delays_ns,7.2
churubusco,multicycles,3
churubusco,period_ns,7.2727
churubusco,power_mw,43.9261
churubusco,setup_slack_ns,0.745233
churubusco,synth_cells,39385
churubusco,timed_endpoints,23642
churubusco,wire_length_um,2.35294e+06
