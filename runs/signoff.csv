name,figure,value
stsv_corr,bench_beat_rate_mbeat_s,70.03
stsv_corr,bench_cycles,112130
stsv_corr,cell_area_um2,469746
stsv_corr,core_area_um2,985872
stsv_corr,die_area_um2,993203
stsv_corr,excepted_endpoints,508
stsv_corr,exceptions,16
stsv_corr,hold_slack_ns,0.025636
stsv_corr,max_delays_ns,7.14
stsv_corr,period_ns,7.14
stsv_corr,power_mw,48.6669
stsv_corr,setup_slack_ns,0.191115
stsv_corr,synth_cells,21710
stsv_corr,timed_endpoints,19354
stsv_corr,wire_length_um,1.06504e+06
stsv_corr_eco,bench_beat_rate_mbeat_s,70.03
stsv_corr_eco,bench_cycles,112130
stsv_corr_eco,cell_area_um2,483048
stsv_corr_eco,core_area_um2,985872
stsv_corr_eco,die_area_um2,993203
stsv_corr_eco,excepted_endpoints,512
stsv_corr_eco,exceptions,16
stsv_corr_eco,hold_slack_ns,0.015286
stsv_corr_eco,max_delays_ns,7.14
stsv_corr_eco,period_ns,7.14
stsv_corr_eco,power_mw,49.9852
stsv_corr_eco,setup_slack_ns,0.087206
stsv_corr_eco,synth_cells,21710
stsv_corr_eco,timed_endpoints,19356
stsv_corr_eco,wire_length_um,1.08195e+06
stsv_top,bench_beat_rate_mbeat_s,70.03
stsv_top,bench_verdict_latency_cycles,266
stsv_top,cell_area_um2,475240
stsv_top,core_area_um2,4.89693e+06
stsv_top,die_area_um2,4.94482e+06
stsv_top,excepted_endpoints,62
stsv_top,exceptions,6
stsv_top,hold_slack_ns,0.101338
stsv_top,max_delays_ns,7.14
stsv_top,period_ns,7.14
stsv_top,power_mw,236.812
stsv_top,setup_slack_ns,0.086657
stsv_top,synth_cells,25011
stsv_top,timed_endpoints,16864
stsv_top,wire_length_um,1.98113e+06
stsv_top_eco,bench_beat_rate_mbeat_s,70.03
stsv_top_eco,bench_verdict_latency_cycles,266
stsv_top_eco,cell_area_um2,512390
stsv_top_eco,core_area_um2,4.89693e+06
stsv_top_eco,die_area_um2,4.94482e+06
stsv_top_eco,excepted_endpoints,62
stsv_top_eco,exceptions,6
stsv_top_eco,hold_slack_ns,0.005363
stsv_top_eco,max_delays_ns,7.14
stsv_top_eco,period_ns,7.14
stsv_top_eco,power_mw,243.08
stsv_top_eco,setup_slack_ns,0.087995
stsv_top_eco,synth_cells,25011
stsv_top_eco,timed_endpoints,16864
stsv_top_eco,wire_length_um,2.07147e+06
