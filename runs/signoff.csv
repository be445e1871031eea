name,figure,value
d2dcap,bench_cycles,4927
d2dcap,bench_lost_flits,0
d2dcap,bench_peak_cycles_per_flit,8
d2dcap,bench_trigger_latency_cycles,5
d2dcap,cell_area_um2,17481.3
d2dcap,core_area_um2,116268
d2dcap,die_area_um2,119412
d2dcap,excepted_endpoints,1574
d2dcap,exceptions,48
d2dcap,hold_slack_ns,0.010032
d2dcap,max_delays_ns,14.2407
d2dcap,period_ns,0.7407
d2dcap,power_mw,313.729
d2dcap,setup_slack_ns,0.027687
d2dcap,synth_cells,88277
d2dcap,timed_endpoints,106776
d2dcap,wire_length_um,1.53538e+06
