name,figure,value
gardiner_rsf-base,bench_ack_window_hits,300
gardiner_rsf-base,bench_direct_latency_cycles,7
gardiner_rsf-base,bench_requests_per_cycle,2
gardiner_rsf-base,cell_area_um2,18558.5
gardiner_rsf-base,core_area_um2,78781.8
gardiner_rsf-base,die_area_um2,80004.1
gardiner_rsf-base,excepted_endpoints,8
gardiner_rsf-base,exceptions,6
gardiner_rsf-base,hold_slack_ns,0.006212
gardiner_rsf-base,max_delays_ns,0.909
gardiner_rsf-base,period_ns,0.909
gardiner_rsf-base,power_mw,239.237
gardiner_rsf-base,setup_slack_ns,0.019058
gardiner_rsf-base,synth_cells,100753
gardiner_rsf-base,timed_endpoints,97350
gardiner_rsf-base,wire_length_um,1.80355e+06
gardiner_rsf-final,bench_ack_window_hits,552
gardiner_rsf-final,bench_direct_latency_cycles,7
gardiner_rsf-final,bench_requests_per_cycle,2
gardiner_rsf-final,bench_restores,143
gardiner_rsf-final,cell_area_um2,20678.4
gardiner_rsf-final,core_area_um2,78781.8
gardiner_rsf-final,die_area_um2,80004.1
gardiner_rsf-final,excepted_endpoints,8
gardiner_rsf-final,exceptions,6
gardiner_rsf-final,hold_slack_ns,0.007674
gardiner_rsf-final,max_delays_ns,0.909
gardiner_rsf-final,period_ns,0.909
gardiner_rsf-final,power_mw,167.032
gardiner_rsf-final,setup_slack_ns,0.019865
gardiner_rsf-final,synth_cells,107815
gardiner_rsf-final,timed_endpoints,103422
gardiner_rsf-final,wire_length_um,1.96128e+06
gardiner_rsf-final-a1,bench_ack_window_hits,522
gardiner_rsf-final-a1,bench_direct_latency_cycles,7
gardiner_rsf-final-a1,bench_requests_per_cycle,2
gardiner_rsf-final-a1,bench_restores,143
gardiner_rsf-final-a1,cell_area_um2,20678.4
gardiner_rsf-final-a1,core_area_um2,78781.8
gardiner_rsf-final-a1,die_area_um2,80004.1
gardiner_rsf-final-a1,excepted_endpoints,8
gardiner_rsf-final-a1,exceptions,6
gardiner_rsf-final-a1,hold_slack_ns,0.007674
gardiner_rsf-final-a1,max_delays_ns,0.909
gardiner_rsf-final-a1,period_ns,0.909
gardiner_rsf-final-a1,power_mw,167.037
gardiner_rsf-final-a1,setup_slack_ns,0.01788
gardiner_rsf-final-a1,synth_cells,108964
gardiner_rsf-final-a1,timed_endpoints,103520
gardiner_rsf-final-a1,wire_length_um,1.96307e+06
