source [file dirname [info script]]/settings.tcl
load_stage 9_cts
set_dont_use $dont_use_cells
unset_dont_use $hold_cells
set ::clock_tree_built 1
read_constraints

# LAYERS
# Signals on Metal2 to Metal5 above the Metal1 pins. Metal2 carries the cell pins and the rails'
# vias, so it keeps the least capacity for wires.
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
global_route -congestion_report_file $flow_dir/10_global_route.congestion -verbose

# REPAIR
# Timing on the global routes, at both corners. The routes of the nets that repair touches are
# brought up to date at the end.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -end_incremental

# ANTENNAS
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_antennas -report_file $flow_dir/10_global_route.antenna
check_supplies
check_constraints

estimate_parasitics -global_routing
report_stage 10_global_route
report_macro_clocks $flow_dir/10_global_route.macros
save_stage 10_global_route
write_guides $flow_dir/10_global_route.guide
