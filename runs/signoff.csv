name,figure,value
pcr_lane,bench_cycles,37530
pcr_lane,bench_score_cycles,520
pcr_lane,bench_solver_cycles,40
pcr_lane,cell_area_um2,92312.3
pcr_lane,core_area_um2,162719
pcr_lane,die_area_um2,171772
pcr_lane,excepted_endpoints,0
pcr_lane,exceptions,4
pcr_lane,hold_slack_ns,0.089213
pcr_lane,period_ns,12
pcr_lane,power_mw,8.29025
pcr_lane,setup_slack_ns,0.870102
pcr_lane,synth_cells,7598
pcr_lane,timed_endpoints,4460
pcr_lane,wire_length_um,337028
pcr_top,bench_cycles,37530
pcr_top,bench_score_cycles,520
pcr_top,bench_solver_cycles,40
pcr_top,cell_area_um2,581470
pcr_top,core_area_um2,5.89593e+06
pcr_top,die_area_um2,5.95067e+06
pcr_top,excepted_endpoints,1236
pcr_top,exceptions,14
pcr_top,hold_slack_ns,0.102793
pcr_top,max_delays_ns,12
pcr_top,period_ns,12
pcr_top,power_mw,131
pcr_top,setup_slack_ns,0.726747
pcr_top,synth_cells,42422
pcr_top,timed_endpoints,40722
pcr_top,wire_length_um,4.10345e+06
