source [file dirname [info script]]/settings.tcl
load_stage 10_global_route
set ::clock_tree_built 1
read_constraints

# FILL
# Plain filler cells only: the kit's decap cells break rule M1.b beside routed Metal1.
filler_placement $filler_cells
check_placement
check_supplies

# DETAILED ROUTE
set_routing_layers -signal $signal_layers
detailed_route -output_drc $flow_dir/11_route.drc -top_routing_layer [lindex [split $signal_layers -] 1] \
    -droute_end_iter 64 -verbose 1
check_antennas -report_file $flow_dir/11_route.antenna
report_wire_length -summary

# The database and the DEF are written before extraction, which drops the router's patches.
save_stage 11_route
write_def $flow_dir/final.def
write_verilog -remove_cells $filler_cells $flow_dir/final.v

# TIMING ON EXTRACTED WIRES
# The parasitics are kept for the ECO stage, which times the saved database without extracting it.
extract_corners $flow_dir/11_route
report_stage 11_route
report_macro_clocks $flow_dir/11_route.macros
