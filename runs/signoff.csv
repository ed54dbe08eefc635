name,figure,value
rxu_desc,bench_flits_per_cycle,4
rxu_desc,bench_head_latency_cycles,12
rxu_desc,cell_area_um2,5038.6
rxu_desc,core_area_um2,11421.2
rxu_desc,die_area_um2,11487.2
rxu_desc,excepted_endpoints,0
rxu_desc,exceptions,2
rxu_desc,hold_slack_ns,0.001717
rxu_desc,period_ns,0.8889
rxu_desc,power_mw,47.8093
rxu_desc,setup_slack_ns,0.005736
rxu_desc,synth_cells,27008
rxu_desc,timed_endpoints,27058
rxu_desc,wire_length_um,215478
rxu_lane,bench_flits_per_cycle,4
rxu_lane,bench_head_latency_cycles,12
rxu_lane,cell_area_um2,4107.78
rxu_lane,core_area_um2,12389.7
rxu_lane,die_area_um2,12461.4
rxu_lane,excepted_endpoints,0
rxu_lane,exceptions,2
rxu_lane,hold_slack_ns,0.004481
rxu_lane,period_ns,0.8889
rxu_lane,power_mw,33.8588
rxu_lane,setup_slack_ns,0.002305
rxu_lane,synth_cells,21835
rxu_lane,timed_endpoints,24514
rxu_lane,wire_length_um,202196
rxu_top,bench_flits_per_cycle,4
rxu_top,bench_head_latency_cycles,12
rxu_top,cell_area_um2,6142.32
rxu_top,core_area_um2,95265.7
rxu_top,die_area_um2,95689.1
rxu_top,excepted_endpoints,912
rxu_top,exceptions,8
rxu_top,hold_slack_ns,0.00884
rxu_top,max_delays_ns,0.8889
rxu_top,period_ns,0.8889
rxu_top,power_mw,191.447
rxu_top,setup_slack_ns,0.030384
rxu_top,synth_cells,17876
rxu_top,timed_endpoints,36371
rxu_top,wire_length_um,545766
