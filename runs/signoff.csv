name,figure,value
rxu_desc,bench_flits_per_cycle,4
rxu_desc,bench_head_latency_cycles,12
rxu_desc,cell_area_um2,5038.06
rxu_desc,core_area_um2,11421.2
rxu_desc,die_area_um2,11487.2
rxu_desc,excepted_endpoints,0
rxu_desc,exceptions,2
rxu_desc,hold_slack_ns,0.002979
rxu_desc,period_ns,0.8889
rxu_desc,power_mw,47.7801
rxu_desc,setup_slack_ns,0.006225
rxu_desc,synth_cells,27116
rxu_desc,timed_endpoints,27058
rxu_desc,wire_length_um,221449
rxu_lane_eco,bench_flits_per_cycle,4
rxu_lane_eco,bench_head_latency_cycles,12
rxu_lane_eco,cell_area_um2,3916.71
rxu_lane_eco,core_area_um2,12389.7
rxu_lane_eco,die_area_um2,12461.4
rxu_lane_eco,excepted_endpoints,0
rxu_lane_eco,exceptions,2
rxu_lane_eco,hold_slack_ns,0.002554
rxu_lane_eco,period_ns,0.8889
rxu_lane_eco,power_mw,33.5916
rxu_lane_eco,setup_slack_ns,0.011173
rxu_lane_eco,synth_cells,20798
rxu_lane_eco,timed_endpoints,23444
rxu_lane_eco,wire_length_um,199499
rxu_top,bench_flits_per_cycle,4
rxu_top,bench_head_latency_cycles,12
rxu_top,cell_area_um2,6218.95
rxu_top,core_area_um2,95265.7
rxu_top,die_area_um2,95689.1
rxu_top,excepted_endpoints,912
rxu_top,exceptions,8
rxu_top,hold_slack_ns,0.008907
rxu_top,max_delays_ns,0.8889
rxu_top,period_ns,0.8889
rxu_top,power_mw,190.389
rxu_top,setup_slack_ns,0.030659
rxu_top,synth_cells,17876
rxu_top,timed_endpoints,36371
rxu_top,wire_length_um,547272
