name,figure,value
rxu_lane,bench_flits_per_cycle,4
rxu_lane,bench_head_latency_cycles,12
rxu_lane,cell_area_um2,3821.8
rxu_lane,core_area_um2,12461.4
rxu_lane,die_area_um2,12461.4
rxu_lane,excepted_endpoints,0
rxu_lane,exceptions,2
rxu_lane,hold_slack_ns,0.002816
rxu_lane,period_ns,0.8889
rxu_lane,power_mw,33.6619
rxu_lane,setup_slack_ns,0.000312
rxu_lane,synth_cells,20724
rxu_lane,timed_endpoints,23444
rxu_lane,wire_length_um,197861
