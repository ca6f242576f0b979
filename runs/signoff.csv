name,figure,value
fyne_eq,bench_cycles_per_symbol,8
fyne_eq,bench_lanes,3
fyne_eq,cell_area_um2,939090
fyne_eq,core_area_um2,2.17036e+06
fyne_eq,die_area_um2,2.19617e+06
fyne_eq,excepted_endpoints,25888
fyne_eq,exceptions,30
fyne_eq,hold_slack_ns,0.12674
fyne_eq,lane_cycles_per_symbol,24
fyne_eq,max_delays_ns,7
fyne_eq,period_ns,7.272
fyne_eq,power_mw,70.7652
fyne_eq,setup_slack_ns,0.280286
fyne_eq,synth_cells,51532
fyne_eq,timed_endpoints,57525
fyne_eq,wire_length_um,2.88665e+06
fyne_eq_a1,bench_cycles_per_symbol,8
fyne_eq_a1,bench_lanes,3
fyne_eq_a1,cell_area_um2,939090
fyne_eq_a1,core_area_um2,2.17036e+06
fyne_eq_a1,die_area_um2,2.19617e+06
fyne_eq_a1,excepted_endpoints,25888
fyne_eq_a1,exceptions,30
fyne_eq_a1,hold_slack_ns,0.126744
fyne_eq_a1,lane_cycles_per_symbol,24
fyne_eq_a1,max_delays_ns,7
fyne_eq_a1,period_ns,7.272
fyne_eq_a1,power_mw,70.9747
fyne_eq_a1,setup_slack_ns,0.280286
fyne_eq_a1,synth_cells,51843
fyne_eq_a1,timed_endpoints,57525
fyne_eq_a1,wire_length_um,2.88866e+06
fyne_eq_l4,bench_cycles_per_symbol,6
fyne_eq_l4,bench_lanes,4
fyne_eq_l4,cell_area_um2,1.04197e+06
fyne_eq_l4,core_area_um2,2.51925e+06
fyne_eq_l4,die_area_um2,2.54706e+06
fyne_eq_l4,excepted_endpoints,28128
fyne_eq_l4,exceptions,30
fyne_eq_l4,hold_slack_ns,0.098284
fyne_eq_l4,lane_cycles_per_symbol,24
fyne_eq_l4,max_delays_ns,7
fyne_eq_l4,period_ns,7.272
fyne_eq_l4,power_mw,82.4547
fyne_eq_l4,setup_slack_ns,0.132893
fyne_eq_l4,synth_cells,57632
fyne_eq_l4,timed_endpoints,62874
fyne_eq_l4,wire_length_um,3.3095e+06
fyne_eq_l4_a1,bench_cycles_per_symbol,6
fyne_eq_l4_a1,bench_lanes,4
fyne_eq_l4_a1,cell_area_um2,1.04197e+06
fyne_eq_l4_a1,core_area_um2,2.51925e+06
fyne_eq_l4_a1,die_area_um2,2.54706e+06
fyne_eq_l4_a1,excepted_endpoints,28128
fyne_eq_l4_a1,exceptions,30
fyne_eq_l4_a1,hold_slack_ns,0.098279
fyne_eq_l4_a1,lane_cycles_per_symbol,24
fyne_eq_l4_a1,max_delays_ns,7
fyne_eq_l4_a1,period_ns,7.272
fyne_eq_l4_a1,power_mw,81.8337
fyne_eq_l4_a1,setup_slack_ns,0.136509
fyne_eq_l4_a1,synth_cells,57523
fyne_eq_l4_a1,timed_endpoints,62874
fyne_eq_l4_a1,wire_length_um,3.31237e+06
