name,figure,value
area_est,bench_cycles,187538
area_est,bench_tones_per_kcycle,4000
area_est,cell_area_um2,423677
area_est,core_area_um2,1.20599e+06
area_est,die_area_um2,1.22064e+06
area_est,excepted_endpoints,1228
area_est,exceptions,8
area_est,hold_slack_ns,0.119999
area_est,max_delays_ns,9.6
area_est,period_ns,9.6
area_est,power_mw,6.31636
area_est,setup_slack_ns,1.91415
area_est,synth_cells,21298
area_est,timed_endpoints,13911
area_est,wire_length_um,1.02778e+06
chest,bench_cycles,187538
chest,bench_tones_per_kcycle,4000
chest,cell_area_um2,178813
chest,core_area_um2,7.43127e+06
chest,die_area_um2,7.48765e+06
chest,excepted_endpoints,1724
chest,exceptions,24
chest,hold_slack_ns,0.076571
chest,max_delays_ns,9.6
chest,period_ns,9.6
chest,power_mw,35.7952
chest,setup_slack_ns,1.0204
chest,synth_cells,4928
chest,timed_endpoints,9505
chest,wire_length_um,1.79711e+06
