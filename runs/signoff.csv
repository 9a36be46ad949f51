name,figure,value
mtse,bench_butterfly_latency_cycles,8
mtse,bench_cycles,120082
mtse,bench_spectrum_interval_cycles,15351
mtse,bench_spectrum_latency_cycles,17913
mtse,cell_area_um2,550753
mtse,core_area_um2,3.17515e+06
mtse,die_area_um2,3.27684e+06
mtse,excepted_endpoints,436
mtse,exceptions,14
mtse,hold_slack_ns,0.093396
mtse,max_delays_ns,13
mtse,period_ns,13.02
mtse,power_mw,64.0882
mtse,setup_slack_ns,0.791554
mtse,synth_cells,36755
mtse,timed_endpoints,31563
mtse,wire_length_um,2.50745e+06
