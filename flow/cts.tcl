source [file dirname [info script]]/settings.tcl
load_stage 8_stitch
set_dont_use $dont_use_cells

set block [ord::get_db_block]

# CLOCK TREES
# The kit's fanout limit of 8 holds on clock nets too, so leaf clusters take eight sinks at most.
# The SRAM clock pins are sinks of the mclk tree and are balanced with the flops. No spacing is
# set for the trunk buffers: the shortest that the tree builder takes (40 rows) made the mclk
# tree 4.2 ns deep, against 1.5 ns with the builder's own buffering of the long wires.
set_cts_config -sink_clustering_size $cts_cluster_size -root_buf $cts_root_buffer -buf_list $cts_buffers
clock_tree_synthesis -max_skew $cts_max_skew
report_cts -out_file $flow_dir/9_cts.tree

# A clock of one or two loads on a wire from the pin gets no tree, which sign-off refuses.
foreach clock {mclk hclk} {
    set net [[$block findBTerm $clock] getNet]
    if {[llength [$net getITerms]] > 1} {
        error "$clock drives [llength [$net getITerms]] pins straight from its port"
    }
}

# SCAN CONTROL TREES
# Buffer trees for the scan enable and the test mode, which sit under case analysis.
estimate_parasitics -placement
repair_design -case_ports

# PORT BUDGETS
# Budgets count from the mean arrival of the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_constraints

# TIMING REPAIR
# Setup and hold at both corners, with hold kept a margin clear for the SRAM inputs.
unset_dont_use $hold_cells
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# DETAILED PLACEMENT
detailed_placement
check_placement
check_supplies
check_constraints

estimate_parasitics -placement
report_stage 9_cts
report_macro_clocks $flow_dir/9_cts.macros
save_stage 9_cts
