name,figure,value
pcr_lane,bench_cycles,37166
pcr_lane,bench_score_cycles,520
pcr_lane,bench_solver_cycles,40
pcr_lane,cell_area_um2,98052.8
pcr_lane,core_area_um2,162719
pcr_lane,die_area_um2,171772
pcr_lane,excepted_endpoints,0
pcr_lane,exceptions,5
pcr_lane,hold_slack_ns,0.096753
pcr_lane,period_ns,12
pcr_lane,power_mw,9.5091
pcr_lane,setup_slack_ns,1.49746
pcr_lane,synth_cells,8123
pcr_lane,timed_endpoints,8384
pcr_lane,wire_length_um,349514
pcr_lane_100mhz,bench_cycles,37366
pcr_lane_100mhz,bench_score_cycles,520
pcr_lane_100mhz,bench_solver_cycles,40
pcr_lane_100mhz,cell_area_um2,98052.8
pcr_lane_100mhz,core_area_um2,162719
pcr_lane_100mhz,die_area_um2,171772
pcr_lane_100mhz,excepted_endpoints,0
pcr_lane_100mhz,exceptions,5
pcr_lane_100mhz,hold_slack_ns,0.096753
pcr_lane_100mhz,period_ns,10
pcr_lane_100mhz,power_mw,11.3611
pcr_lane_100mhz,setup_slack_ns,0.223982
pcr_lane_100mhz,synth_cells,8123
pcr_lane_100mhz,timed_endpoints,8384
pcr_lane_100mhz,wire_length_um,349514
pcr_top,bench_cycles,37166
pcr_top,bench_reload_busy_cycles,3
pcr_top,bench_score_cycles,520
pcr_top,bench_solver_cycles,40
pcr_top,bench_stop_drain_cycles,3
pcr_top,cell_area_um2,688669
pcr_top,core_area_um2,5.89593e+06
pcr_top,die_area_um2,5.95067e+06
pcr_top,excepted_endpoints,11113
pcr_top,exceptions,18
pcr_top,hold_slack_ns,0.105763
pcr_top,max_delays_ns,12
pcr_top,period_ns,12
pcr_top,power_mw,154.97
pcr_top,setup_slack_ns,1.13024
pcr_top,synth_cells,47286
pcr_top,timed_endpoints,72538
pcr_top,wire_length_um,4.62541e+06
pcr_top_100mhz,bench_cycles,37366
pcr_top_100mhz,bench_reload_busy_cycles,3
pcr_top_100mhz,bench_score_cycles,520
pcr_top_100mhz,bench_solver_cycles,40
pcr_top_100mhz,bench_stop_drain_cycles,3
pcr_top_100mhz,cell_area_um2,688669
pcr_top_100mhz,core_area_um2,5.89593e+06
pcr_top_100mhz,die_area_um2,5.95067e+06
pcr_top_100mhz,excepted_endpoints,11113
pcr_top_100mhz,exceptions,18
pcr_top_100mhz,hold_slack_ns,0.105763
pcr_top_100mhz,max_delays_ns,10
pcr_top_100mhz,period_ns,10
pcr_top_100mhz,power_mw,185.286
pcr_top_100mhz,setup_slack_ns,0.28397
pcr_top_100mhz,synth_cells,47286
pcr_top_100mhz,timed_endpoints,72538
pcr_top_100mhz,wire_length_um,4.62541e+06
