name,figure,value
ilkn_lane_group,bench_line_rate_pct,100
ilkn_lane_group,cell_area_um2,4268.86
ilkn_lane_group,core_area_um2,7536.11
ilkn_lane_group,die_area_um2,7726.23
ilkn_lane_group,excepted_endpoints,1272
ilkn_lane_group,exceptions,14
ilkn_lane_group,hold_slack_ns,0.006679
ilkn_lane_group,max_delays_ns,0.85
ilkn_lane_group,period_ns,0.8333
ilkn_lane_group,power_mw,11.6998
ilkn_lane_group,setup_slack_ns,0.093847
ilkn_lane_group,synth_cells,22960
ilkn_lane_group,timed_endpoints,24566
ilkn_lane_group,wire_length_um,129724
ilkn_rx,bench_line_rate_pct,100
ilkn_rx,cell_area_um2,5678.85
ilkn_rx,core_area_um2,46790.6
ilkn_rx,die_area_um2,46790.6
ilkn_rx,excepted_endpoints,184
ilkn_rx,exceptions,22
ilkn_rx,hold_slack_ns,0.008836
ilkn_rx,max_delays_ns,0.95
ilkn_rx,period_ns,0.8333
ilkn_rx,power_mw,106.49
ilkn_rx,setup_slack_ns,0.02443
ilkn_rx,synth_cells,21276
ilkn_rx,timed_endpoints,27827
ilkn_rx,wire_length_um,507278
