name,figure,value
bgs_lane,bench_cycles_per_pixel,3
bgs_lane,cell_area_um2,4902.26
bgs_lane,core_area_um2,9137.93
bgs_lane,die_area_um2,15775.3
bgs_lane,excepted_endpoints,0
bgs_lane,exceptions,4
bgs_lane,hold_slack_ns,0.006858
bgs_lane,period_ns,0.943
bgs_lane,power_mw,52.5558
bgs_lane,setup_slack_ns,0.023616
bgs_lane,synth_cells,26642
bgs_lane,timed_endpoints,27430
bgs_lane,wire_length_um,215159
bgs_lane_eco1,bench_cycles_per_pixel,3
bgs_lane_eco1,cell_area_um2,4902.35
bgs_lane_eco1,core_area_um2,9137.93
bgs_lane_eco1,die_area_um2,15775.3
bgs_lane_eco1,eco_cells,1
bgs_lane_eco1,excepted_endpoints,0
bgs_lane_eco1,exceptions,4
bgs_lane_eco1,hold_slack_ns,0.006858
bgs_lane_eco1,period_ns,0.943
bgs_lane_eco1,power_mw,52.558
bgs_lane_eco1,setup_slack_ns,0.023616
bgs_lane_eco1,synth_cells,26706
bgs_lane_eco1,timed_endpoints,27430
bgs_lane_eco1,wire_length_um,215158
bgs_lane_eco2,bench_cycles_per_pixel,3
bgs_lane_eco2,cell_area_um2,4908.09
bgs_lane_eco2,core_area_um2,9137.93
bgs_lane_eco2,die_area_um2,15775.3
bgs_lane_eco2,eco_cells,64
bgs_lane_eco2,excepted_endpoints,0
bgs_lane_eco2,exceptions,4
bgs_lane_eco2,hold_slack_ns,0.003216
bgs_lane_eco2,period_ns,0.943
bgs_lane_eco2,power_mw,52.5671
bgs_lane_eco2,setup_slack_ns,0.023616
bgs_lane_eco2,synth_cells,27212
bgs_lane_eco2,timed_endpoints,27446
bgs_lane_eco2,wire_length_um,216022
bgs_top,bench_pixels_per_cycle,0.877
bgs_top,cell_area_um2,9903.99
bgs_top,core_area_um2,179853
bgs_top,die_area_um2,181690
bgs_top,excepted_endpoints,2612
bgs_top,exceptions,16
bgs_top,hold_slack_ns,0.008454
bgs_top,max_delays_ns,12.343
bgs_top,period_ns,0.943
bgs_top,power_mw,306.564
bgs_top,setup_slack_ns,0.004286
bgs_top,synth_cells,32945
bgs_top,timed_endpoints,57961
bgs_top,wire_length_um,1.65267e+06
bgs_top_eco1,bench_pixels_per_cycle,0.877
bgs_top_eco1,cell_area_um2,9903.99
bgs_top_eco1,core_area_um2,179853
bgs_top_eco1,die_area_um2,181690
bgs_top_eco1,eco_cells,0
bgs_top_eco1,excepted_endpoints,2612
bgs_top_eco1,exceptions,16
bgs_top_eco1,hold_slack_ns,0.008454
bgs_top_eco1,max_delays_ns,12.343
bgs_top_eco1,period_ns,0.943
bgs_top_eco1,power_mw,306.561
bgs_top_eco1,setup_slack_ns,0.004286
bgs_top_eco1,synth_cells,32945
bgs_top_eco1,timed_endpoints,57961
bgs_top_eco1,wire_length_um,1.65267e+06
bgs_top_eco2,bench_pixels_per_cycle,0.877
bgs_top_eco2,cell_area_um2,9920.45
bgs_top_eco2,core_area_um2,179853
bgs_top_eco2,die_area_um2,181690
bgs_top_eco2,eco_cells,220
bgs_top_eco2,excepted_endpoints,2612
bgs_top_eco2,exceptions,16
bgs_top_eco2,hold_slack_ns,0.008191
bgs_top_eco2,max_delays_ns,12.343
bgs_top_eco2,period_ns,0.943
bgs_top_eco2,power_mw,306.628
bgs_top_eco2,setup_slack_ns,0.003663
bgs_top_eco2,synth_cells,33027
bgs_top_eco2,timed_endpoints,57993
bgs_top_eco2,wire_length_um,1.66151e+06
