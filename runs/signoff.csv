name,figure,value
fyne_eq,bench_cycles_per_symbol,8
fyne_eq,bench_lanes,3
fyne_eq,cell_area_um2,927893
fyne_eq,core_area_um2,2.17386e+06
fyne_eq,die_area_um2,2.1997e+06
fyne_eq,excepted_endpoints,25660
fyne_eq,exceptions,30
fyne_eq,hold_slack_ns,0.08764
fyne_eq,lane_cycles_per_symbol,24
fyne_eq,max_delays_ns,7
fyne_eq,period_ns,7.272
fyne_eq,power_mw,69.5745
fyne_eq,setup_slack_ns,0.180768
fyne_eq,synth_cells,50959
fyne_eq,timed_endpoints,57009
fyne_eq,wire_length_um,2.88997e+06
fyne_eq_a1,bench_cycles_per_symbol,8
fyne_eq_a1,bench_lanes,3
fyne_eq_a1,cell_area_um2,927893
fyne_eq_a1,core_area_um2,2.17386e+06
fyne_eq_a1,die_area_um2,2.1997e+06
fyne_eq_a1,excepted_endpoints,25660
fyne_eq_a1,exceptions,30
fyne_eq_a1,hold_slack_ns,0.087667
fyne_eq_a1,lane_cycles_per_symbol,24
fyne_eq_a1,max_delays_ns,7
fyne_eq_a1,period_ns,7.272
fyne_eq_a1,power_mw,69.7958
fyne_eq_a1,setup_slack_ns,0.180803
fyne_eq_a1,synth_cells,50545
fyne_eq_a1,timed_endpoints,57009
fyne_eq_a1,wire_length_um,2.89389e+06
fyne_eq_l4,bench_cycles_per_symbol,6
fyne_eq_l4,bench_lanes,4
fyne_eq_l4,cell_area_um2,1.03021e+06
fyne_eq_l4,core_area_um2,2.51925e+06
fyne_eq_l4,die_area_um2,2.54706e+06
fyne_eq_l4,excepted_endpoints,27900
fyne_eq_l4,exceptions,30
fyne_eq_l4,hold_slack_ns,0.092318
fyne_eq_l4,lane_cycles_per_symbol,24
fyne_eq_l4,max_delays_ns,7
fyne_eq_l4,period_ns,7.272
fyne_eq_l4,power_mw,82.6511
fyne_eq_l4,setup_slack_ns,0.189243
fyne_eq_l4,synth_cells,56319
fyne_eq_l4,timed_endpoints,62361
fyne_eq_l4,wire_length_um,3.42732e+06
fyne_eq_l4_a1,bench_cycles_per_symbol,6
fyne_eq_l4_a1,bench_lanes,4
fyne_eq_l4_a1,cell_area_um2,1.03021e+06
fyne_eq_l4_a1,core_area_um2,2.51925e+06
fyne_eq_l4_a1,die_area_um2,2.54706e+06
fyne_eq_l4_a1,excepted_endpoints,27900
fyne_eq_l4_a1,exceptions,30
fyne_eq_l4_a1,hold_slack_ns,0.092404
fyne_eq_l4_a1,lane_cycles_per_symbol,24
fyne_eq_l4_a1,max_delays_ns,7
fyne_eq_l4_a1,period_ns,7.272
fyne_eq_l4_a1,power_mw,81.9942
fyne_eq_l4_a1,setup_slack_ns,0.18836
fyne_eq_l4_a1,synth_cells,56857
fyne_eq_l4_a1,timed_endpoints,62361
fyne_eq_l4_a1,wire_length_um,3.42997e+06
