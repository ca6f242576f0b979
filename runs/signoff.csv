name,figure,value
fyne_eq,bench_cycles_per_symbol,8
fyne_eq,bench_lanes,3
fyne_eq,cell_area_um2,855684
fyne_eq,core_area_um2,2.17036e+06
fyne_eq,die_area_um2,2.19617e+06
fyne_eq,excepted_endpoints,23868
fyne_eq,exceptions,30
fyne_eq,hold_slack_ns,0.119305
fyne_eq,lane_cycles_per_symbol,24
fyne_eq,max_delays_ns,7
fyne_eq,period_ns,7.272
fyne_eq,power_mw,67.657
fyne_eq,setup_slack_ns,0.446279
fyne_eq,synth_cells,46180
fyne_eq,timed_endpoints,52902
fyne_eq,wire_length_um,2.71378e+06
fyne_eq_a1,bench_cycles_per_symbol,8
fyne_eq_a1,bench_lanes,3
fyne_eq_a1,cell_area_um2,855684
fyne_eq_a1,core_area_um2,2.17036e+06
fyne_eq_a1,die_area_um2,2.19617e+06
fyne_eq_a1,excepted_endpoints,23868
fyne_eq_a1,exceptions,30
fyne_eq_a1,hold_slack_ns,0.119305
fyne_eq_a1,lane_cycles_per_symbol,24
fyne_eq_a1,max_delays_ns,7
fyne_eq_a1,period_ns,7.272
fyne_eq_a1,power_mw,68.1597
fyne_eq_a1,setup_slack_ns,0.446279
fyne_eq_a1,synth_cells,46158
fyne_eq_a1,timed_endpoints,52902
fyne_eq_a1,wire_length_um,2.71614e+06
fyne_eq_l4,bench_cycles_per_symbol,6
fyne_eq_l4,bench_lanes,4
fyne_eq_l4,cell_area_um2,956143
fyne_eq_l4,core_area_um2,2.51925e+06
fyne_eq_l4,die_area_um2,2.54706e+06
fyne_eq_l4,excepted_endpoints,26116
fyne_eq_l4,exceptions,30
fyne_eq_l4,hold_slack_ns,0.129877
fyne_eq_l4,lane_cycles_per_symbol,24
fyne_eq_l4,max_delays_ns,7
fyne_eq_l4,period_ns,7.272
fyne_eq_l4,power_mw,81.2248
fyne_eq_l4,setup_slack_ns,-0.014698
fyne_eq_l4,synth_cells,52138
fyne_eq_l4,timed_endpoints,58257
fyne_eq_l4,wire_length_um,3.28432e+06
fyne_eq_l4_a1,bench_cycles_per_symbol,6
fyne_eq_l4_a1,bench_lanes,4
fyne_eq_l4_a1,cell_area_um2,956143
fyne_eq_l4_a1,core_area_um2,2.51925e+06
fyne_eq_l4_a1,die_area_um2,2.54706e+06
fyne_eq_l4_a1,excepted_endpoints,26116
fyne_eq_l4_a1,exceptions,30
fyne_eq_l4_a1,hold_slack_ns,0.129877
fyne_eq_l4_a1,lane_cycles_per_symbol,24
fyne_eq_l4_a1,max_delays_ns,7
fyne_eq_l4_a1,period_ns,7.272
fyne_eq_l4_a1,power_mw,80.882
fyne_eq_l4_a1,setup_slack_ns,-0.01483
fyne_eq_l4_a1,synth_cells,52218
fyne_eq_l4_a1,timed_endpoints,58257
fyne_eq_l4_a1,wire_length_um,3.28648e+06
