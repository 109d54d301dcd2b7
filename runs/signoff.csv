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
rpu_top,bench_pixels_per_kilocycle,1000
rpu_top,cell_area_um2,7049.5
rpu_top,core_area_um2,26664.8
rpu_top,die_area_um2,87494
rpu_top,excepted_endpoints,196
rpu_top,exceptions,10
rpu_top,hold_slack_ns,0.00623
rpu_top,max_delays_ns,0.909
rpu_top,period_ns,0.909
rpu_top,power_mw,138.337
rpu_top,setup_slack_ns,0.03406
rpu_top,synth_cells,33465
rpu_top,timed_endpoints,40886
rpu_top,wire_length_um,771721
