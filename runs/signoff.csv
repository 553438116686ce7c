name,figure,value
maloja_pce,bench_dl_samples_per_9_cycles,8
maloja_pce,bench_ul_samples_per_9_cycles,8
maloja_pce,bench_workload_end_ns,1.02955e+06
maloja_pce,bench_workload_start_ns,1.01328e+06
maloja_pce,cell_area_um2,19613.7
maloja_pce,core_area_um2,41649.2
maloja_pce,die_area_um2,42539.2
maloja_pce,excepted_endpoints,3152
maloja_pce,exceptions,23
maloja_pce,hold_slack_ns,0.00082
maloja_pce,max_delays_ns,11.8085
maloja_pce,period_ns,0.904225
maloja_pce,power_mw,63.7087
maloja_pce,setup_slack_ns,0.029264
maloja_pce,synth_cells,123021
maloja_pce,timed_endpoints,93793
maloja_pce,wire_length_um,617799
