source [file dirname [info script]]/settings.tcl
load_stage 11_route
set_dont_use $dont_use_cells
unset_dont_use $hold_cells
set ::clock_tree_built 1
read_constraints
read_corners $flow_dir/11_route

# MISSES
# Setup and hold ends that fail on extracted wires at either corner, and nets over a limit.
proc count_misses {} {
    set ends 0
    foreach side {max min} {
        incr ends [llength [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
    }
    with_output_to_variable limits {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    set nets [llength [regexp -all -inline -line {\(VIOLATED\)} $limits]]
    return [list $ends $nets]
}
lassign [count_misses] ends nets
puts "eco: $ends failing ends, $nets limit violations on the routed layout"

# REPAIR ROUND
# Only where something fails: repair on extracted wires, place the new cells, then route the
# touched nets again from what is left of their wires. The database is saved before extraction,
# which drops the router's patches.
if {$ends || $nets} {
    remove_fillers
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin 0
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    check_placement
    global_route -end_incremental
    detailed_route -output_drc $flow_dir/12_eco.drc -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
    filler_placement $filler_cells
    check_placement
    check_supplies
    check_antennas -report_file $flow_dir/12_eco.antenna
}
check_constraints

save_stage 12_eco
write_def $flow_dir/final.def
write_verilog -remove_cells $filler_cells $flow_dir/final.v

if {$ends || $nets} {
    extract_corners $flow_dir/12_eco
    lassign [count_misses] ends nets
    puts "eco: $ends failing ends, $nets limit violations after the repair round"
}
report_stage 12_eco
report_macro_clocks $flow_dir/12_eco.macros
