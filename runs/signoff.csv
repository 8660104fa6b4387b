name,figure,value
ilkn_lane_group,bench_line_rate_pct,100
ilkn_lane_group,cell_area_um2,4301.29
ilkn_lane_group,core_area_um2,7570.64
ilkn_lane_group,die_area_um2,7759.83
ilkn_lane_group,excepted_endpoints,1272
ilkn_lane_group,exceptions,14
ilkn_lane_group,hold_slack_ns,0.006921
ilkn_lane_group,max_delays_ns,0.85
ilkn_lane_group,period_ns,0.8333
ilkn_lane_group,power_mw,11.8855
ilkn_lane_group,setup_slack_ns,0.092555
ilkn_lane_group,synth_cells,23174
ilkn_lane_group,timed_endpoints,24566
ilkn_lane_group,wire_length_um,128864
ilkn_rx,bench_line_rate_pct,100
ilkn_rx,cell_area_um2,4413.89
ilkn_rx,core_area_um2,46924.8
ilkn_rx,die_area_um2,46924.8
ilkn_rx,excepted_endpoints,186
ilkn_rx,exceptions,22
ilkn_rx,hold_slack_ns,0.008943
ilkn_rx,max_delays_ns,0.95
ilkn_rx,period_ns,0.8333
ilkn_rx,power_mw,105.271
ilkn_rx,setup_slack_ns,0.040765
ilkn_rx,synth_cells,21862
ilkn_rx,timed_endpoints,28241
ilkn_rx,wire_length_um,544955
