name,figure,value
area_est,bench_cycles,187538
area_est,bench_tones_per_kcycle,4000
area_est,cell_area_um2,426061
area_est,core_area_um2,1.19413e+06
area_est,die_area_um2,1.20858e+06
area_est,excepted_endpoints,1232
area_est,exceptions,8
area_est,hold_slack_ns,0.078126
area_est,max_delays_ns,9.6
area_est,period_ns,9.6
area_est,power_mw,6.41758
area_est,setup_slack_ns,1.49924
area_est,synth_cells,21296
area_est,timed_endpoints,13923
area_est,wire_length_um,1.02727e+06
area_est_eco,bench_cycles,187538
area_est_eco,bench_tones_per_kcycle,4000
area_est_eco,cell_area_um2,427035
area_est_eco,core_area_um2,1.19413e+06
area_est_eco,die_area_um2,1.20858e+06
area_est_eco,excepted_endpoints,1232
area_est_eco,exceptions,8
area_est_eco,hold_slack_ns,0.115667
area_est_eco,max_delays_ns,9.6
area_est_eco,period_ns,9.6
area_est_eco,power_mw,6.22896
area_est_eco,setup_slack_ns,1.46893
area_est_eco,synth_cells,21296
area_est_eco,timed_endpoints,13923
area_est_eco,wire_length_um,1.05922e+06
chest,bench_cycles,187538
chest,bench_tones_per_kcycle,4000
chest,cell_area_um2,186727
chest,core_area_um2,6.77321e+06
chest,die_area_um2,6.82159e+06
chest,excepted_endpoints,482
chest,exceptions,22
chest,hold_slack_ns,0.065157
chest,max_delays_ns,9.6
chest,period_ns,9.6
chest,power_mw,36.9285
chest,setup_slack_ns,0.413945
chest,synth_cells,4928
chest,timed_endpoints,9501
chest,wire_length_um,2.17292e+06
chest_eco,bench_cycles,187538
chest_eco,bench_tones_per_kcycle,4000
chest_eco,cell_area_um2,186727
chest_eco,core_area_um2,6.77321e+06
chest_eco,die_area_um2,6.82159e+06
chest_eco,excepted_endpoints,486
chest_eco,exceptions,22
chest_eco,hold_slack_ns,0.064867
chest_eco,max_delays_ns,9.6
chest_eco,period_ns,9.6
chest_eco,power_mw,36.9561
chest_eco,setup_slack_ns,0.428194
chest_eco,synth_cells,4951
chest_eco,timed_endpoints,9513
chest_eco,wire_length_um,2.18136e+06
