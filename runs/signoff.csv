name,figure,value
bgs_lane,bench_cycles_per_pixel,3
bgs_lane,cell_area_um2,4965.19
bgs_lane,core_area_um2,9137.93
bgs_lane,die_area_um2,15775.3
bgs_lane,excepted_endpoints,0
bgs_lane,exceptions,4
bgs_lane,hold_slack_ns,0.006466
bgs_lane,period_ns,0.943
bgs_lane,power_mw,52.7681
bgs_lane,setup_slack_ns,0.023521
bgs_lane,synth_cells,26785
bgs_lane,timed_endpoints,27430
bgs_lane,wire_length_um,214352
