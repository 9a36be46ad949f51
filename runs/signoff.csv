name,figure,value
mtse,bench_butterfly_latency_cycles,8
mtse,bench_cycles,120082
mtse,bench_spectrum_interval_cycles,15351
mtse,bench_spectrum_latency_cycles,17913
mtse,cell_area_um2,549877
mtse,core_area_um2,3.17515e+06
mtse,die_area_um2,3.27684e+06
mtse,excepted_endpoints,442
mtse,exceptions,14
mtse,hold_slack_ns,0.082737
mtse,max_delays_ns,13
mtse,period_ns,13.02
mtse,power_mw,84.0012
mtse,setup_slack_ns,1.07328
mtse,synth_cells,36761
mtse,timed_endpoints,31497
mtse,wire_length_um,2.29312e+06
mtse_eco1,bench_butterfly_latency_cycles,8
mtse_eco1,bench_cycles,120082
mtse_eco1,bench_spectrum_interval_cycles,15351
mtse_eco1,bench_spectrum_latency_cycles,17913
mtse_eco1,cell_area_um2,549877
mtse_eco1,core_area_um2,3.17515e+06
mtse_eco1,die_area_um2,3.27684e+06
mtse_eco1,excepted_endpoints,442
mtse_eco1,exceptions,14
mtse_eco1,hold_slack_ns,0.0831
mtse_eco1,max_delays_ns,13
mtse_eco1,period_ns,13.02
mtse_eco1,power_mw,84.0085
mtse_eco1,setup_slack_ns,1.07342
mtse_eco1,synth_cells,36932
mtse_eco1,timed_endpoints,31486
mtse_eco1,wire_length_um,2.30004e+06
