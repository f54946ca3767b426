name,figure,value
fme_lane,bench_mb_cycles,531
fme_lane,cell_area_um2,10728.5
fme_lane,core_area_um2,29437.7
fme_lane,die_area_um2,30198.7
fme_lane,excepted_endpoints,0
fme_lane,exceptions,7
fme_lane,hold_slack_ns,0.003689
fme_lane,period_ns,0.9259
fme_lane,power_mw,47.7221
fme_lane,setup_slack_ns,-0.009089
fme_lane,synth_cells,69149
fme_lane,timed_endpoints,67420
fme_lane,wire_length_um,518570
