source [file dirname [info script]]/settings.tcl

# The map needs the GUI, and the global router's own data in this session: the placement of the
# clock-tree stage is read as DEF and routed again with the flow's layer adjustments.
if {![gui::enabled]} {
    error "run this script with openroad -gui"
}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macro_masters {
    read_lef $sram_dir/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# GLOBAL ROUTE
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route

# MAP
gui::set_heatmap Routing ShowLegend 1
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::dump_heatmap Routing $::env(PICTURE_CSV)
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible false
set block [ord::get_db_block]
set die [$block getDieArea]
set units [$block getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {[$die xMax] / double($units)}] [expr {[$die yMax] / double($units)}]] \
    -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
