name,figure,value
fyne_eq,bench_cycles_per_symbol,8
fyne_eq,bench_lanes,3
fyne_eq,cell_area_um2,912366
fyne_eq,core_area_um2,2.17286e+06
fyne_eq,die_area_um2,2.19869e+06
fyne_eq,excepted_endpoints,25252
fyne_eq,exceptions,30
fyne_eq,hold_slack_ns,0.128151
fyne_eq,lane_cycles_per_symbol,24
fyne_eq,max_delays_ns,7
fyne_eq,period_ns,7.272
fyne_eq,power_mw,69.2282
fyne_eq,setup_slack_ns,0.26723
fyne_eq,synth_cells,49708
fyne_eq,timed_endpoints,56088
fyne_eq,wire_length_um,2.88454e+06
fyne_eq_a1,bench_cycles_per_symbol,8
fyne_eq_a1,bench_lanes,3
fyne_eq_a1,cell_area_um2,912366
fyne_eq_a1,core_area_um2,2.17286e+06
fyne_eq_a1,die_area_um2,2.19869e+06
fyne_eq_a1,excepted_endpoints,25252
fyne_eq_a1,exceptions,30
fyne_eq_a1,hold_slack_ns,0.128151
fyne_eq_a1,lane_cycles_per_symbol,24
fyne_eq_a1,max_delays_ns,7
fyne_eq_a1,period_ns,7.272
fyne_eq_a1,power_mw,69.4621
fyne_eq_a1,setup_slack_ns,0.26723
fyne_eq_a1,synth_cells,49607
fyne_eq_a1,timed_endpoints,56088
fyne_eq_a1,wire_length_um,2.88867e+06
fyne_eq_l4,bench_cycles_per_symbol,6
fyne_eq_l4,bench_lanes,4
fyne_eq_l4,cell_area_um2,1.01217e+06
fyne_eq_l4,core_area_um2,2.51925e+06
fyne_eq_l4,die_area_um2,2.54706e+06
fyne_eq_l4,excepted_endpoints,27492
fyne_eq_l4,exceptions,30
fyne_eq_l4,hold_slack_ns,0.112491
fyne_eq_l4,lane_cycles_per_symbol,24
fyne_eq_l4,max_delays_ns,7
fyne_eq_l4,period_ns,7.272
fyne_eq_l4,power_mw,82.1183
fyne_eq_l4,setup_slack_ns,-0.077242
fyne_eq_l4,synth_cells,55645
fyne_eq_l4,timed_endpoints,61443
fyne_eq_l4,wire_length_um,3.41475e+06
fyne_eq_l4_a1,bench_cycles_per_symbol,6
fyne_eq_l4_a1,bench_lanes,4
fyne_eq_l4_a1,cell_area_um2,962002
fyne_eq_l4_a1,core_area_um2,2.51925e+06
fyne_eq_l4_a1,die_area_um2,2.54706e+06
fyne_eq_l4_a1,excepted_endpoints,26280
fyne_eq_l4_a1,exceptions,30
fyne_eq_l4_a1,hold_slack_ns,0.111485
fyne_eq_l4_a1,lane_cycles_per_symbol,24
fyne_eq_l4_a1,max_delays_ns,7
fyne_eq_l4_a1,period_ns,7.272
fyne_eq_l4_a1,power_mw,80.3908
fyne_eq_l4_a1,setup_slack_ns,0.348573
fyne_eq_l4_a1,synth_cells,52461
fyne_eq_l4_a1,timed_endpoints,58716
fyne_eq_l4_a1,wire_length_um,3.24001e+06
