name,figure,value
fme_lane,bench_mb_cycles,531
fme_lane,cell_area_um2,10698.6
fme_lane,core_area_um2,29525.6
fme_lane,die_area_um2,30265.2
fme_lane,excepted_endpoints,0
fme_lane,exceptions,7
fme_lane,hold_slack_ns,0.002467
fme_lane,period_ns,0.9259
fme_lane,power_mw,47.8294
fme_lane,setup_slack_ns,0.006243
fme_lane,synth_cells,69460
fme_lane,timed_endpoints,67420
fme_lane,wire_length_um,522848
