name,figure,value
store_engine,bench_latency_cycles,7
store_engine,bench_sectors_per_lane_cycle,1
store_engine,cell_area_um2,7004.51
store_engine,core_area_um2,304831
store_engine,die_area_um2,306219
store_engine,excepted_endpoints,1550
store_engine,exceptions,11
store_engine,hold_slack_ns,0.00399
store_engine,max_delays_ns,14.952
store_engine,period_ns,0.952
store_engine,power_mw,596.416
store_engine,setup_slack_ns,0.005813
store_engine,synth_cells,17147
store_engine,timed_endpoints,34815
store_engine,wire_length_um,1.7469e+06
store_lane,bench_latency_cycles,7
store_lane,bench_sectors_per_lane_cycle,1
store_lane,cell_area_um2,4575.13
store_lane,core_area_um2,21822.9
store_lane,die_area_um2,22149.5
store_lane,excepted_endpoints,208
store_lane,exceptions,5
store_lane,hold_slack_ns,0.004057
store_lane,max_delays_ns,10.952
store_lane,period_ns,0.952
store_lane,power_mw,68.4874
store_lane,setup_slack_ns,0.031729
store_lane,synth_cells,24538
store_lane,timed_endpoints,22512
store_lane,wire_length_um,193185
