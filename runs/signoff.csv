name,figure,value
d2dcap,bench_cycles,4927
d2dcap,bench_lost_flits,0
d2dcap,bench_peak_cycles_per_flit,8
d2dcap,bench_trigger_latency_cycles,5
d2dcap,cell_area_um2,17617.1
d2dcap,core_area_um2,116268
d2dcap,die_area_um2,119412
d2dcap,excepted_endpoints,1592
d2dcap,exceptions,56
d2dcap,hold_slack_ns,0.007409
d2dcap,max_delays_ns,14.2407
d2dcap,period_ns,0.7407
d2dcap,power_mw,313.211
d2dcap,setup_slack_ns,0.055999
d2dcap,synth_cells,87902
d2dcap,timed_endpoints,106996
d2dcap,wire_length_um,1.52119e+06
d2dcap_1_3,bench_cycles,4927
d2dcap_1_3,bench_lost_flits,0
d2dcap_1_3,bench_peak_cycles_per_flit,8
d2dcap_1_3,bench_trigger_latency_cycles,5
d2dcap_1_3,cell_area_um2,17547.3
d2dcap_1_3,core_area_um2,116268
d2dcap_1_3,die_area_um2,119412
d2dcap_1_3,excepted_endpoints,1590
d2dcap_1_3,exceptions,54
d2dcap_1_3,hold_slack_ns,0.010028
d2dcap_1_3,max_delays_ns,14.2407
d2dcap_1_3,period_ns,0.7407
d2dcap_1_3,power_mw,313.83
d2dcap_1_3,setup_slack_ns,0.027334
d2dcap_1_3,synth_cells,88535
d2dcap_1_3,timed_endpoints,106976
d2dcap_1_3,wire_length_um,1.54789e+06
d2dcap_eco,bench_cycles,4927
d2dcap_eco,bench_lost_flits,0
d2dcap_eco,bench_peak_cycles_per_flit,8
d2dcap_eco,bench_trigger_latency_cycles,5
d2dcap_eco,cell_area_um2,17481.3
d2dcap_eco,core_area_um2,116268
d2dcap_eco,die_area_um2,119412
d2dcap_eco,excepted_endpoints,1578
d2dcap_eco,exceptions,50
d2dcap_eco,hold_slack_ns,0.010029
d2dcap_eco,max_delays_ns,14.2407
d2dcap_eco,period_ns,0.7407
d2dcap_eco,power_mw,313.745
d2dcap_eco,setup_slack_ns,0.028259
d2dcap_eco,synth_cells,88623
d2dcap_eco,timed_endpoints,106864
d2dcap_eco,wire_length_um,1.53985e+06
