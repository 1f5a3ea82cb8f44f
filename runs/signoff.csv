name,figure,value
shimla_ref,bench_cycles,131980
shimla_ref,bench_dots_per_kcycle,1740
shimla_ref,bench_dots_per_kcycle_zero,1569
shimla_ref,bench_one_lane_beats_per_kcycle,491
shimla_ref,bench_one_lane_peak_beats_per_kcycle,500
shimla_ref,bench_window_end_ns,792400
shimla_ref,bench_window_start_ns,686142
shimla_ref,cell_area_um2,1.31369e+06
shimla_ref,core_area_um2,9.04869e+06
shimla_ref,die_area_um2,9.15407e+06
shimla_ref,excepted_endpoints,4702
shimla_ref,exceptions,22
shimla_ref,hold_slack_ns,0.061213
shimla_ref,max_delays_ns,6
shimla_ref,period_ns,6.451
shimla_ref,power_mw,246.493
shimla_ref,setup_slack_ns,0.07091
shimla_ref,synth_cells,57956
shimla_ref,timed_endpoints,38260
shimla_ref,wire_length_um,1.08513e+07
splat_bank,bench_cycles,131980
splat_bank,bench_dots_per_kcycle,1740
splat_bank,bench_dots_per_kcycle_zero,1569
splat_bank,bench_one_lane_beats_per_kcycle,491
splat_bank,bench_one_lane_peak_beats_per_kcycle,500
splat_bank,bench_window_end_ns,792400
splat_bank,bench_window_start_ns,686142
splat_bank,cell_area_um2,291208
splat_bank,core_area_um2,1.38782e+06
splat_bank,die_area_um2,1.43869e+06
splat_bank,excepted_endpoints,232
splat_bank,exceptions,8
splat_bank,hold_slack_ns,0.063637
splat_bank,max_delays_ns,6
splat_bank,period_ns,6.451
splat_bank,power_mw,43.4494
splat_bank,setup_slack_ns,0.099142
splat_bank,synth_cells,10071
splat_bank,timed_endpoints,12751
splat_bank,wire_length_um,1.07573e+06
