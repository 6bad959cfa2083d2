name,figure,value
gardiner_rsf-base,bench_ack_window_hits,348
gardiner_rsf-base,bench_direct_latency_cycles,7
gardiner_rsf-base,bench_mc_busy_percent_half,100
gardiner_rsf-base,bench_mc_idle_cycles_half_turns,0
gardiner_rsf-base,bench_requests_per_cycle,2.385
gardiner_rsf-base,bench_requests_per_cycle_half,1.99975
gardiner_rsf-base,bench_requests_per_cycle_two_half,1.98
gardiner_rsf-base,cell_area_um2,19225.9
gardiner_rsf-base,core_area_um2,78781.8
gardiner_rsf-base,die_area_um2,80004.1
gardiner_rsf-base,excepted_endpoints,8
gardiner_rsf-base,exceptions,6
gardiner_rsf-base,hold_slack_ns,0.007643
gardiner_rsf-base,max_delays_ns,0.909
gardiner_rsf-base,period_ns,0.909
gardiner_rsf-base,power_mw,246.531
gardiner_rsf-base,setup_slack_ns,0.013182
gardiner_rsf-base,synth_cells,101816
gardiner_rsf-base,timed_endpoints,97490
gardiner_rsf-base,wire_length_um,1.86564e+06
gardiner_rsf-final,bench_ack_window_hits,514
gardiner_rsf-final,bench_direct_latency_cycles,7
gardiner_rsf-final,bench_mc_busy_percent_half,100
gardiner_rsf-final,bench_mc_idle_cycles_half_turns,0
gardiner_rsf-final,bench_requests_per_cycle,2.385
gardiner_rsf-final,bench_requests_per_cycle_half,1.99975
gardiner_rsf-final,bench_requests_per_cycle_two_half,1.98
gardiner_rsf-final,bench_restores,150
gardiner_rsf-final,cell_area_um2,20661.8
gardiner_rsf-final,core_area_um2,78781.8
gardiner_rsf-final,die_area_um2,80004.1
gardiner_rsf-final,excepted_endpoints,8
gardiner_rsf-final,exceptions,6
gardiner_rsf-final,hold_slack_ns,0.003435
gardiner_rsf-final,max_delays_ns,0.909
gardiner_rsf-final,period_ns,0.909
gardiner_rsf-final,power_mw,167.99
gardiner_rsf-final,setup_slack_ns,0.017397
gardiner_rsf-final,synth_cells,108672
gardiner_rsf-final,timed_endpoints,103678
gardiner_rsf-final,wire_length_um,1.93063e+06
