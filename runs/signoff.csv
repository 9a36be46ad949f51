name,figure,value
mtse,bench_butterfly_latency_cycles,8
mtse,bench_cycles,120082
mtse,bench_spectrum_interval_cycles,15351
mtse,bench_spectrum_latency_cycles,17913
mtse,cell_area_um2,557293
mtse,core_area_um2,3.17515e+06
mtse,die_area_um2,3.27684e+06
mtse,excepted_endpoints,436
mtse,exceptions,14
mtse,hold_slack_ns,0.052969
mtse,max_delays_ns,13
mtse,period_ns,13.02
mtse,power_mw,69.6825
mtse,setup_slack_ns,0.224643
mtse,synth_cells,36740
mtse,timed_endpoints,31505
mtse,wire_length_um,2.60092e+06
