name,figure,value
pcr_lane,bench_cycles,37530
pcr_lane,bench_score_cycles,520
pcr_lane,bench_solver_cycles,40
pcr_lane,cell_area_um2,90245.3
pcr_lane,core_area_um2,166785
pcr_lane,die_area_um2,175949
pcr_lane,excepted_endpoints,0
pcr_lane,exceptions,4
pcr_lane,hold_slack_ns,0.105002
pcr_lane,period_ns,12
pcr_lane,power_mw,10.0193
pcr_lane,setup_slack_ns,0.479692
pcr_lane,synth_cells,7898
pcr_lane,timed_endpoints,4456
pcr_lane,wire_length_um,322261
