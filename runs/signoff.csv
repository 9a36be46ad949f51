name,figure,value
mtse,bench_butterfly_latency_cycles,8
mtse,bench_cycles,121754
mtse,bench_spectrum_interval_cycles,15351
mtse,bench_spectrum_latency_cycles,17945
mtse,cell_area_um2,554155
mtse,core_area_um2,3.17515e+06
mtse,die_area_um2,3.27684e+06
mtse,excepted_endpoints,432
mtse,exceptions,14
mtse,hold_slack_ns,0.086704
mtse,max_delays_ns,13
mtse,period_ns,10.85
mtse,power_mw,70.6824
mtse,setup_slack_ns,0.667971
mtse,synth_cells,38271
mtse,timed_endpoints,32202
mtse,wire_length_um,2.42794e+06
