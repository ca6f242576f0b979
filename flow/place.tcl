source [file dirname [info script]]/settings.tcl
load_stage 5_pdn
set_dont_use $dont_use_cells

# PORT BUFFERS
# Every switching port meets a buffer of its own. The scan ports get theirs when the chains are stitched.
buffer_ports -buffer_cell $port_buffer

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# REPAIR
# Buffer trees for the scan enable and the test mode as well, which sit under case analysis.
estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup

# DETAILED PLACEMENT
detailed_placement
check_placement
check_supplies
check_constraints

estimate_parasitics -placement
report_stage 6_place
save_stage 6_place
