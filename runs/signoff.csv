name,figure,value
fyne_eq,bench_cycles_per_symbol,8
fyne_eq,bench_lanes,3
fyne_eq,cell_area_um2,840664
fyne_eq,core_area_um2,2.17136e+06
fyne_eq,die_area_um2,2.19718e+06
fyne_eq,excepted_endpoints,23598
fyne_eq,exceptions,30
fyne_eq,hold_slack_ns,0.121661
fyne_eq,lane_cycles_per_symbol,24
fyne_eq,max_delays_ns,7
fyne_eq,period_ns,7.272
fyne_eq,power_mw,66.1067
fyne_eq,setup_slack_ns,0.628047
fyne_eq,synth_cells,45817
fyne_eq,timed_endpoints,52358
fyne_eq,wire_length_um,2.63533e+06
fyne_eq_a1,bench_cycles_per_symbol,8
fyne_eq_a1,bench_lanes,3
fyne_eq_a1,cell_area_um2,840664
fyne_eq_a1,core_area_um2,2.17136e+06
fyne_eq_a1,die_area_um2,2.19718e+06
fyne_eq_a1,excepted_endpoints,23598
fyne_eq_a1,exceptions,30
fyne_eq_a1,hold_slack_ns,0.121662
fyne_eq_a1,lane_cycles_per_symbol,24
fyne_eq_a1,max_delays_ns,7
fyne_eq_a1,period_ns,7.272
fyne_eq_a1,power_mw,66.5516
fyne_eq_a1,setup_slack_ns,0.628047
fyne_eq_a1,synth_cells,45477
fyne_eq_a1,timed_endpoints,52358
fyne_eq_a1,wire_length_um,2.63732e+06
fyne_eq_l4,bench_cycles_per_symbol,6
fyne_eq_l4,bench_lanes,4
fyne_eq_l4,cell_area_um2,949243
fyne_eq_l4,core_area_um2,2.51925e+06
fyne_eq_l4,die_area_um2,2.54706e+06
fyne_eq_l4,excepted_endpoints,25838
fyne_eq_l4,exceptions,30
fyne_eq_l4,hold_slack_ns,0.113433
fyne_eq_l4,lane_cycles_per_symbol,24
fyne_eq_l4,max_delays_ns,7
fyne_eq_l4,period_ns,7.272
fyne_eq_l4,power_mw,79.7223
fyne_eq_l4,setup_slack_ns,0.296832
fyne_eq_l4,synth_cells,51523
fyne_eq_l4,timed_endpoints,57713
fyne_eq_l4,wire_length_um,3.25106e+06
fyne_eq_l4_a1,bench_cycles_per_symbol,6
fyne_eq_l4_a1,bench_lanes,4
fyne_eq_l4_a1,cell_area_um2,949243
fyne_eq_l4_a1,core_area_um2,2.51925e+06
fyne_eq_l4_a1,die_area_um2,2.54706e+06
fyne_eq_l4_a1,excepted_endpoints,25838
fyne_eq_l4_a1,exceptions,30
fyne_eq_l4_a1,hold_slack_ns,0.113403
fyne_eq_l4_a1,lane_cycles_per_symbol,24
fyne_eq_l4_a1,max_delays_ns,7
fyne_eq_l4_a1,period_ns,7.272
fyne_eq_l4_a1,power_mw,79.8302
fyne_eq_l4_a1,setup_slack_ns,0.296934
fyne_eq_l4_a1,synth_cells,51477
fyne_eq_l4_a1,timed_endpoints,57713
fyne_eq_l4_a1,wire_length_um,3.25481e+06
