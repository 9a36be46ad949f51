name,figure,value
mtse,bench_butterfly_latency_cycles,8
mtse,bench_cycles,121754
mtse,bench_spectrum_interval_cycles,15351
mtse,bench_spectrum_latency_cycles,17945
mtse,cell_area_um2,552405
mtse,core_area_um2,3.17515e+06
mtse,die_area_um2,3.27684e+06
mtse,excepted_endpoints,436
mtse,exceptions,14
mtse,hold_slack_ns,0.091437
mtse,max_delays_ns,13
mtse,period_ns,10.85
mtse,power_mw,69.9081
mtse,setup_slack_ns,0.666378
mtse,synth_cells,38162
mtse,timed_endpoints,32251
mtse,wire_length_um,2.33719e+06
