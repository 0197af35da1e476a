name,figure,value
area_est,bench_cycles,187538
area_est,bench_tones_per_kcycle,4000
area_est,cell_area_um2,423844
area_est,core_area_um2,1.19413e+06
area_est,die_area_um2,1.20858e+06
area_est,excepted_endpoints,6
area_est,exceptions,6
area_est,hold_slack_ns,0.09997
area_est,max_delays_ns,9.6
area_est,period_ns,9.6
area_est,power_mw,4.45936
area_est,setup_slack_ns,2.02964
area_est,synth_cells,20360
area_est,timed_endpoints,13935
area_est,wire_length_um,1.00563e+06
area_est_120,bench_cycles,187538
area_est_120,bench_tones_per_kcycle,4000
area_est_120,cell_area_um2,423844
area_est_120,core_area_um2,1.19413e+06
area_est_120,die_area_um2,1.20858e+06
area_est_120,excepted_endpoints,6
area_est_120,exceptions,6
area_est_120,hold_slack_ns,0.09997
area_est_120,max_delays_ns,8.333
area_est_120,period_ns,8.333
area_est_120,power_mw,5.13565
area_est_120,setup_slack_ns,0.762637
area_est_120,synth_cells,20360
area_est_120,timed_endpoints,13935
area_est_120,wire_length_um,1.00563e+06
chest,bench_cycles,187538
chest,bench_tones_per_kcycle,4000
chest,cell_area_um2,183213
chest,core_area_um2,6.77321e+06
chest,die_area_um2,6.82159e+06
chest,excepted_endpoints,486
chest,exceptions,22
chest,hold_slack_ns,0.071293
chest,max_delays_ns,9.6
chest,period_ns,9.6
chest,power_mw,28.6886
chest,setup_slack_ns,2.01799
chest,synth_cells,4991
chest,timed_endpoints,9525
chest,wire_length_um,2.14087e+06
chest2a,bench_cycles,187538
chest2a,bench_tones_per_kcycle,2000
chest2a,cell_area_um2,110887
chest2a,core_area_um2,3.76939e+06
chest2a,die_area_um2,3.80259e+06
chest2a,excepted_endpoints,478
chest2a,exceptions,22
chest2a,hold_slack_ns,0.072994
chest2a,max_delays_ns,9.6
chest2a,period_ns,9.6
chest2a,power_mw,16.0084
chest2a,setup_slack_ns,0.571061
chest2a,synth_cells,2878
chest2a,timed_endpoints,6289
chest2a,wire_length_um,674956
chest_120,bench_cycles,187538
chest_120,bench_tones_per_kcycle,4000
chest_120,cell_area_um2,183213
chest_120,core_area_um2,6.77321e+06
chest_120,die_area_um2,6.82159e+06
chest_120,excepted_endpoints,486
chest_120,exceptions,22
chest_120,hold_slack_ns,0.071293
chest_120,max_delays_ns,8.333
chest_120,period_ns,8.333
chest_120,power_mw,33.0035
chest_120,setup_slack_ns,0.750991
chest_120,synth_cells,4991
chest_120,timed_endpoints,9525
chest_120,wire_length_um,2.14087e+06
