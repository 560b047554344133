name,figure,value
alf_est,bench_lanes,18
alf_est,bench_rate_cycles,73728
alf_est,bench_rate_samples,24576
alf_est,bench_solve_count,152
alf_est,bench_solve_max_cycles,1060
alf_est,cell_area_um2,16708.4
alf_est,core_area_um2,42159.8
alf_est,die_area_um2,43953.9
alf_est,excepted_endpoints,11227
alf_est,exceptions,20
alf_est,hold_slack_ns,0.002189
alf_est,max_delays_ns,15.909
alf_est,period_ns,0.909
alf_est,power_mw,86.9614
alf_est,sample_rate_shortfall,0
alf_est,setup_slack_ns,0.021614
alf_est,synth_cells,107243
alf_est,timed_endpoints,78516
alf_est,wire_length_um,630061
