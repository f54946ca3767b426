name,figure,value
aloft_fme,bench_mb_cycles,531
aloft_fme,bench_stream_mb_cycles_random,69.38
aloft_fme,bench_stream_mb_cycles_worst,69.38
aloft_fme,cell_area_um2,7009.2
aloft_fme,core_area_um2,313405
aloft_fme,die_area_um2,316246
aloft_fme,excepted_endpoints,30512
aloft_fme,exceptions,15
aloft_fme,hold_slack_ns,0.002914
aloft_fme,max_delays_ns,10.9259
aloft_fme,period_ns,0.9259
aloft_fme,power_mw,406.443
aloft_fme,setup_slack_ns,0.011626
aloft_fme,synth_cells,23698
aloft_fme,timed_endpoints,44651
aloft_fme,wire_length_um,1.17071e+06
fme_lane,bench_mb_cycles,531
fme_lane,bench_stream_mb_cycles_random,69.38
fme_lane,bench_stream_mb_cycles_worst,69.38
fme_lane,cell_area_um2,10950.4
fme_lane,core_area_um2,29540.3
fme_lane,die_area_um2,30297.7
fme_lane,excepted_endpoints,0
fme_lane,exceptions,6
fme_lane,hold_slack_ns,0.003057
fme_lane,period_ns,0.9259
fme_lane,power_mw,48.2567
fme_lane,setup_slack_ns,0.010383
fme_lane,synth_cells,69833
fme_lane,timed_endpoints,78058
fme_lane,wire_length_um,536037
