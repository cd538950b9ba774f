name,figure,value
bgs_lane,bench_cycles_per_pixel,3
bgs_lane,cell_area_um2,4944.94
bgs_lane,core_area_um2,9137.93
bgs_lane,die_area_um2,15775.3
bgs_lane,excepted_endpoints,0
bgs_lane,exceptions,4
bgs_lane,hold_slack_ns,0.006769
bgs_lane,period_ns,0.943
bgs_lane,power_mw,52.7469
bgs_lane,setup_slack_ns,0.028227
bgs_lane,synth_cells,27183
bgs_lane,timed_endpoints,27430
bgs_lane,wire_length_um,218907
bgs_lane_eco1,bench_cycles_per_pixel,3
bgs_lane_eco1,cell_area_um2,4945.03
bgs_lane_eco1,core_area_um2,9137.93
bgs_lane_eco1,die_area_um2,15775.3
bgs_lane_eco1,eco_cells,1
bgs_lane_eco1,excepted_endpoints,0
bgs_lane_eco1,exceptions,4
bgs_lane_eco1,hold_slack_ns,0.006768
bgs_lane_eco1,period_ns,0.943
bgs_lane_eco1,power_mw,52.7489
bgs_lane_eco1,setup_slack_ns,0.028227
bgs_lane_eco1,synth_cells,26652
bgs_lane_eco1,timed_endpoints,27430
bgs_lane_eco1,wire_length_um,218907
bgs_lane_eco2,bench_cycles_per_pixel,3
bgs_lane_eco2,cell_area_um2,4951.03
bgs_lane_eco2,core_area_um2,9137.93
bgs_lane_eco2,die_area_um2,15775.3
bgs_lane_eco2,eco_cells,63
bgs_lane_eco2,excepted_endpoints,0
bgs_lane_eco2,exceptions,4
bgs_lane_eco2,hold_slack_ns,0.006783
bgs_lane_eco2,period_ns,0.943
bgs_lane_eco2,power_mw,52.7573
bgs_lane_eco2,setup_slack_ns,0.028227
bgs_lane_eco2,synth_cells,27330
bgs_lane_eco2,timed_endpoints,27446
bgs_lane_eco2,wire_length_um,219556
bgs_top,bench_pixels_per_cycle,0.784
bgs_top,cell_area_um2,10108.3
bgs_top,core_area_um2,179853
bgs_top,die_area_um2,181690
bgs_top,excepted_endpoints,2606
bgs_top,exceptions,14
bgs_top,hold_slack_ns,0.009402
bgs_top,max_delays_ns,10.943
bgs_top,period_ns,0.943
bgs_top,power_mw,306.737
bgs_top,setup_slack_ns,0.033062
bgs_top,synth_cells,33018
bgs_top,timed_endpoints,57959
bgs_top,wire_length_um,1.6828e+06
bgs_top_eco1,bench_pixels_per_cycle,0.784
bgs_top_eco1,cell_area_um2,10108.3
bgs_top_eco1,core_area_um2,179853
bgs_top_eco1,die_area_um2,181690
bgs_top_eco1,eco_cells,0
bgs_top_eco1,excepted_endpoints,2606
bgs_top_eco1,exceptions,14
bgs_top_eco1,hold_slack_ns,0.009402
bgs_top_eco1,max_delays_ns,10.943
bgs_top_eco1,period_ns,0.943
bgs_top_eco1,power_mw,306.727
bgs_top_eco1,setup_slack_ns,0.033062
bgs_top_eco1,synth_cells,33018
bgs_top_eco1,timed_endpoints,57959
bgs_top_eco1,wire_length_um,1.6828e+06
bgs_top_eco2,bench_pixels_per_cycle,0.782
bgs_top_eco2,cell_area_um2,10120.1
bgs_top_eco2,core_area_um2,179853
bgs_top_eco2,die_area_um2,181690
bgs_top_eco2,eco_cells,164
bgs_top_eco2,excepted_endpoints,2606
bgs_top_eco2,exceptions,14
bgs_top_eco2,hold_slack_ns,0.009424
bgs_top_eco2,max_delays_ns,10.943
bgs_top_eco2,period_ns,0.943
bgs_top_eco2,power_mw,306.781
bgs_top_eco2,setup_slack_ns,0.031015
bgs_top_eco2,synth_cells,32860
bgs_top_eco2,timed_endpoints,57991
bgs_top_eco2,wire_length_um,1.69184e+06
