name,figure,value
rpu_lane,cell_area_um2,1733.75
rpu_lane,core_area_um2,2772.42
rpu_lane,die_area_um2,2894.54
rpu_lane,excepted_endpoints,0
rpu_lane,exceptions,2
rpu_lane,hold_slack_ns,0.006082
rpu_lane,period_ns,0.909
rpu_lane,power_mw,2.54333
rpu_lane,setup_slack_ns,0.049067
rpu_lane,synth_cells,9135
rpu_lane,timed_endpoints,8630
rpu_lane,wire_length_um,47629.6
