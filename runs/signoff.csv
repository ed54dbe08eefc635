name,figure,value
rxu_desc,bench_flits_per_cycle,4
rxu_desc,bench_head_latency_cycles,12
rxu_desc,cell_area_um2,4859.7
rxu_desc,core_area_um2,11179
rxu_desc,die_area_um2,11243.6
rxu_desc,excepted_endpoints,0
rxu_desc,exceptions,2
rxu_desc,hold_slack_ns,0.002682
rxu_desc,period_ns,0.8889
rxu_desc,power_mw,47.6655
rxu_desc,setup_slack_ns,0.004721
rxu_desc,synth_cells,26410
rxu_desc,timed_endpoints,26560
rxu_desc,wire_length_um,211870
rxu_desc_eco,bench_flits_per_cycle,4
rxu_desc_eco,bench_head_latency_cycles,12
rxu_desc_eco,cell_area_um2,4983.15
rxu_desc_eco,core_area_um2,11179
rxu_desc_eco,die_area_um2,11243.6
rxu_desc_eco,excepted_endpoints,0
rxu_desc_eco,exceptions,2
rxu_desc_eco,hold_slack_ns,0.002629
rxu_desc_eco,period_ns,0.8889
rxu_desc_eco,power_mw,47.7058
rxu_desc_eco,setup_slack_ns,0.003411
rxu_desc_eco,synth_cells,27116
rxu_desc_eco,timed_endpoints,26792
rxu_desc_eco,wire_length_um,218148
rxu_lane,bench_flits_per_cycle,4
rxu_lane,bench_head_latency_cycles,12
rxu_lane,cell_area_um2,3854.7
rxu_lane,core_area_um2,12389.7
rxu_lane,die_area_um2,12461.4
rxu_lane,excepted_endpoints,0
rxu_lane,exceptions,2
rxu_lane,hold_slack_ns,0.002053
rxu_lane,period_ns,0.8889
rxu_lane,power_mw,33.5876
rxu_lane,setup_slack_ns,0.004736
rxu_lane,synth_cells,20724
rxu_lane,timed_endpoints,23444
rxu_lane,wire_length_um,198969
rxu_top,bench_flits_per_cycle,4
rxu_top,bench_head_latency_cycles,12
rxu_top,cell_area_um2,6123.82
rxu_top,core_area_um2,94950.8
rxu_top,die_area_um2,95372.8
rxu_top,excepted_endpoints,912
rxu_top,exceptions,8
rxu_top,hold_slack_ns,0.003518
rxu_top,max_delays_ns,0.8889
rxu_top,period_ns,0.8889
rxu_top,power_mw,190.406
rxu_top,setup_slack_ns,0.029899
rxu_top,synth_cells,17876
rxu_top,timed_endpoints,36371
rxu_top,wire_length_um,547609
rxu_top_eco,bench_flits_per_cycle,4
rxu_top_eco,bench_head_latency_cycles,12
rxu_top_eco,cell_area_um2,6123.82
rxu_top_eco,core_area_um2,94950.8
rxu_top_eco,die_area_um2,95372.8
rxu_top_eco,excepted_endpoints,912
rxu_top_eco,exceptions,8
rxu_top_eco,hold_slack_ns,0.003518
rxu_top_eco,max_delays_ns,0.8889
rxu_top_eco,period_ns,0.8889
rxu_top_eco,power_mw,190.414
rxu_top_eco,setup_slack_ns,0.029899
rxu_top_eco,synth_cells,17876
rxu_top_eco,timed_endpoints,36371
rxu_top_eco,wire_length_um,547609
