source [file dirname [info script]]/settings.tcl

# DESIGN
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macro_masters {
    read_lef $sram_dir/lef/$macro.lef
}
read_libraries
read_verilog $::env(FLOW_NETLIST)
link_design $top
read_constraints
check_constraints

# AREA
# Flops count at the size of their scan twins, which replace them before placement.
set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $scan_twins [$master getName]]} {
        set master [$db findMaster [dict get $scan_twins [$master getName]]]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# CORE
# A level whose outline is frozen keeps it, whatever its netlist's area.
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set rows [expr {round(sqrt($core_area / $core_aspect) / $row_height)}]
set sites [expr {round($core_area / ($rows * $row_height) / $site_width)}]
set tap_banks [llength [get_cells -filter "ref_name == $tap_bank_master" *]]
if {[dict exists $frozen_cores $tap_banks]} {
    set sized_rows $rows
    set sized_sites $sites
    lassign [dict get $frozen_cores $tap_banks] frozen_width frozen_height
    set rows [expr {round($frozen_height / $row_height)}]
    set sites [expr {round($frozen_width / $site_width)}]
    puts [format "frozen outline of %d tap banks, sized from the netlist it would be %d rows of %d sites" \
        $tap_banks $sized_rows $sized_sites]
}
set core_height [expr {$rows * $row_height}]
set core_width [expr {$sites * $site_width}]
set die_width [expr {$core_width + 2 * $die_margin_x}]
set die_height [expr {$core_height + 2 * $die_margin_y}]
puts [format "cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, %d rows, utilization %.3f" \
    $cell_area $macro_area $core_width $core_height $rows \
    [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $die_margin_x $die_margin_y [expr {$die_margin_x + $core_width}] [expr {$die_margin_y + $core_height}]]

# TRACKS
# Metal1 to Metal5 on the cells' own grid: pins on 0.48 um in x, nine tracks to a row in y.
foreach layer $track_layers {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset [expr {$track_pitch_y / 2}] -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
set_routing_layers -signal $signal_layers

save_stage 1_floorplan
