name,figure,value
fyne_eq,bench_cycles_per_symbol,8
fyne_eq,bench_lanes,3
fyne_eq,cell_area_um2,910076
fyne_eq,core_area_um2,2.17186e+06
fyne_eq,die_area_um2,2.19768e+06
fyne_eq,excepted_endpoints,25368
fyne_eq,exceptions,30
fyne_eq,hold_slack_ns,0.12033
fyne_eq,lane_cycles_per_symbol,24
fyne_eq,max_delays_ns,7
fyne_eq,period_ns,7.272
fyne_eq,power_mw,70.3407
fyne_eq,setup_slack_ns,0.261239
fyne_eq,synth_cells,49953
fyne_eq,timed_endpoints,56349
fyne_eq,wire_length_um,2.80673e+06
fyne_eq_a1,bench_cycles_per_symbol,8
fyne_eq_a1,bench_lanes,3
fyne_eq_a1,cell_area_um2,910076
fyne_eq_a1,core_area_um2,2.17186e+06
fyne_eq_a1,die_area_um2,2.19768e+06
fyne_eq_a1,excepted_endpoints,25368
fyne_eq_a1,exceptions,30
fyne_eq_a1,hold_slack_ns,0.12033
fyne_eq_a1,lane_cycles_per_symbol,24
fyne_eq_a1,max_delays_ns,7
fyne_eq_a1,period_ns,7.272
fyne_eq_a1,power_mw,70.5494
fyne_eq_a1,setup_slack_ns,0.261239
fyne_eq_a1,synth_cells,49570
fyne_eq_a1,timed_endpoints,56349
fyne_eq_a1,wire_length_um,2.80899e+06
fyne_eq_l4,bench_cycles_per_symbol,6
fyne_eq_l4,bench_lanes,4
fyne_eq_l4,cell_area_um2,1.01032e+06
fyne_eq_l4,core_area_um2,2.51925e+06
fyne_eq_l4,die_area_um2,2.54706e+06
fyne_eq_l4,excepted_endpoints,27608
fyne_eq_l4,exceptions,30
fyne_eq_l4,hold_slack_ns,0.115774
fyne_eq_l4,lane_cycles_per_symbol,24
fyne_eq_l4,max_delays_ns,7
fyne_eq_l4,period_ns,7.272
fyne_eq_l4,power_mw,82.7791
fyne_eq_l4,setup_slack_ns,0.328148
fyne_eq_l4,synth_cells,55655
fyne_eq_l4,timed_endpoints,61704
fyne_eq_l4,wire_length_um,3.39912e+06
fyne_eq_l4_a1,bench_cycles_per_symbol,6
fyne_eq_l4_a1,bench_lanes,4
fyne_eq_l4_a1,cell_area_um2,1.01032e+06
fyne_eq_l4_a1,core_area_um2,2.51925e+06
fyne_eq_l4_a1,die_area_um2,2.54706e+06
fyne_eq_l4_a1,excepted_endpoints,27608
fyne_eq_l4_a1,exceptions,30
fyne_eq_l4_a1,hold_slack_ns,0.115808
fyne_eq_l4_a1,lane_cycles_per_symbol,24
fyne_eq_l4_a1,max_delays_ns,7
fyne_eq_l4_a1,period_ns,7.272
fyne_eq_l4_a1,power_mw,82.1174
fyne_eq_l4_a1,setup_slack_ns,0.328147
fyne_eq_l4_a1,synth_cells,55500
fyne_eq_l4_a1,timed_endpoints,61704
fyne_eq_l4_a1,wire_length_um,3.402e+06
