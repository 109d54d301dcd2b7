name,figure,value
rpu_lane,cell_area_um2,1642.44
rpu_lane,core_area_um2,2700.57
rpu_lane,die_area_um2,2821.06
rpu_lane,excepted_endpoints,0
rpu_lane,exceptions,1
rpu_lane,hold_slack_ns,0.001387
rpu_lane,period_ns,0.909
rpu_lane,power_mw,2.39965
rpu_lane,setup_slack_ns,0.051325
rpu_lane,synth_cells,9064
rpu_lane,timed_endpoints,10782
rpu_lane,wire_length_um,43877.6
rpu_top,bench_pixels_per_kilocycle,1000
rpu_top,cell_area_um2,6539.42
rpu_top,core_area_um2,31054.2
rpu_top,die_area_um2,100926
rpu_top,excepted_endpoints,200
rpu_top,exceptions,9
rpu_top,hold_slack_ns,0.004528
rpu_top,max_delays_ns,0.909
rpu_top,period_ns,0.909
rpu_top,power_mw,134.176
rpu_top,setup_slack_ns,0.088167
rpu_top,synth_cells,33211
rpu_top,timed_endpoints,47922
rpu_top,wire_length_um,776862
