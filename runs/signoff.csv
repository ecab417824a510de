name,figure,value
stsv_corr,bench_beat_rate_mbeat_s,69.44
stsv_corr,bench_verdict_latency_cycles,267
stsv_corr,cell_area_um2,470322
stsv_corr,core_area_um2,985872
stsv_corr,die_area_um2,993203
stsv_corr,excepted_endpoints,510
stsv_corr,exceptions,16
stsv_corr,hold_slack_ns,0.026026
stsv_corr,max_delays_ns,7.14
stsv_corr,period_ns,7.14
stsv_corr,power_mw,44.4112
stsv_corr,setup_slack_ns,0.032592
stsv_corr,synth_cells,22014
stsv_corr,timed_endpoints,19169
stsv_corr,wire_length_um,1.04773e+06
