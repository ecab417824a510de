name,figure,value
stsv_corr,bench_beat_rate_mbeat_s,69.44
stsv_corr,bench_verdict_latency_cycles,267
stsv_corr,cell_area_um2,473542
stsv_corr,core_area_um2,985872
stsv_corr,die_area_um2,993203
stsv_corr,excepted_endpoints,508
stsv_corr,exceptions,16
stsv_corr,hold_slack_ns,0.026349
stsv_corr,max_delays_ns,7.14
stsv_corr,period_ns,7.14
stsv_corr,power_mw,44.7652
stsv_corr,setup_slack_ns,0.042506
stsv_corr,synth_cells,21648
stsv_corr,timed_endpoints,19180
stsv_corr,wire_length_um,1.06085e+06
stsv_top,bench_beat_rate_mbeat_s,69.44
stsv_top,bench_verdict_latency_cycles,267
stsv_top,cell_area_um2,461690
stsv_top,core_area_um2,4.89693e+06
stsv_top,die_area_um2,4.94482e+06
stsv_top,excepted_endpoints,62
stsv_top,exceptions,6
stsv_top,hold_slack_ns,0.044836
stsv_top,max_delays_ns,7.14
stsv_top,period_ns,7.14
stsv_top,power_mw,216.469
stsv_top,setup_slack_ns,0.105766
stsv_top,synth_cells,22872
stsv_top,timed_endpoints,14923
stsv_top,wire_length_um,1.86699e+06
