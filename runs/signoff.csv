name,figure,value
store_lane,bench_latency_cycles,7
store_lane,bench_sectors_per_lane_cycle,1
store_lane,cell_area_um2,4284.01
store_lane,core_area_um2,20812.4
store_lane,die_area_um2,21161.2
store_lane,excepted_endpoints,164
store_lane,exceptions,5
store_lane,hold_slack_ns,0.00028
store_lane,max_delays_ns,10.952
store_lane,period_ns,0.952
store_lane,power_mw,66.7099
store_lane,setup_slack_ns,0.025992
store_lane,synth_cells,21929
store_lane,timed_endpoints,20894
store_lane,wire_length_um,185612
