source [file dirname [info script]]/settings.tcl
load_stage 1_floorplan

set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set grid [expr {[[$db getTech] getManufacturingGrid] / double($units)}]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($units)}]
set core_y0 [expr {[$core yMin] / double($units)}]
set core_x1 [expr {[$core xMax] / double($units)}]
set core_y1 [expr {[$core yMax] / double($units)}]

# Whether a master's signal pins lie along its bottom or its top edge in R0.
proc pin_edge {master} {
    set sum 0.0
    set count 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        set box [$mterm getBBox]
        set sum [expr {$sum + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
    }
    expr {$sum / $count < [$master getHeight] / 2.0 ? "bottom" : "top"}
}

# R0 or MX, so that the signal pins face the given side.
proc orientation_facing {master side} {
    set edge [pin_edge $master]
    if {($side eq "south") == ($edge eq "bottom")} {
        return R0
    }
    return MX
}

proc snap {value step} {
    expr {round($value / $step) * $step}
}

proc place_on_grid {inst x y orientation} {
    global site_width grid units core_x0 core_y0
    set x [expr {$core_x0 + [snap [expr {$x - $core_x0}] $site_width]}]
    set y [snap $y $grid]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# EDGE CLEARANCES
# An edge macro keeps its halo and then three real rows from the core edge, so spare groups fit there.
set clear_y [expr {$halo_long_edge + $edge_rows * $row_height}]
set clear_x [expr {$halo_short_edge + $edge_rows * $row_height}]
set clear_x [expr {ceil($clear_x / $site_width) * $site_width}]

# TAP BANKS
# North row: lanes 0 and 1, pins facing south. Lower row: lanes 2 and 3, mirrored to face north.
set tap_banks [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $tap_bank_master" *] {get_full_name $cell}]]
set tap_master [$db findMaster $tap_bank_master]
set tap_width [expr {[$tap_master getWidth] / double($units)}]
set tap_height [expr {[$tap_master getHeight] / double($units)}]
set north_y [expr {$core_y1 - $clear_y - $tap_height}]
set lower_y [expr {$core_y0 + round($lower_bank_share * ($core_y1 - $core_y0) / $row_height) * $row_height}]
set west_x [expr {$core_x0 + $clear_x}]
set east_x [expr {$core_x1 - $clear_x - $tap_width}]
set tap_places [list \
    [list $west_x $north_y south] \
    [list $east_x $north_y south] \
    [list $west_x $lower_y north] \
    [list $east_x $lower_y north]]
if {[llength $tap_banks] > [llength $tap_places]} {
    error "[llength $tap_banks] tap banks, places for [llength $tap_places]"
}
foreach name $tap_banks place [lrange $tap_places 0 [expr {[llength $tap_banks] - 1}]] {
    lassign $place x y side
    set inst [$block findInst $name]
    place_on_grid $inst $x $y [orientation_facing $tap_master $side]
}

# PILOT BUFFERS
# South-east strip, abutted on their short edges, pins facing north to the FLL.
set pilot_buffers [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $pilot_buffer_master" *] {get_full_name $cell}]]
set pilot_master [$db findMaster $pilot_buffer_master]
set pilot_width [expr {[$pilot_master getWidth] / double($units)}]
set pilot_x [expr {$core_x1 - $clear_x - [llength $pilot_buffers] * $pilot_width}]
set pilot_x [expr {$core_x0 + floor(($pilot_x - $core_x0) / $site_width) * $site_width}]
set pilot_y [expr {$core_y0 + $clear_y}]
foreach name $pilot_buffers {
    set inst [$block findInst $name]
    place_macro -macro_name [$inst getName] -location [list $pilot_x $pilot_y] \
        -orientation [orientation_facing $pilot_master north] -exact
    $inst setPlacementStatus FIRM
    set pilot_x [expr {$pilot_x + $pilot_width}]
}

# CHECKS
# Every macro inside the core, on the manufacturing grid and clear of every other one.
set macros [concat $tap_banks $pilot_buffers]
set placed {}
foreach name $macros {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    foreach value [list [$box xMin] [$box yMin]] {
        if {$value % round($grid * $units)} {
            error "[$inst getName] is off the manufacturing grid"
        }
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "[$inst getName] lies outside the core"
    }
    foreach other $placed {
        set overlap [expr {min([$box xMax], [$other xMax]) - max([$box xMin], [$other xMin]) > 0 &&
            min([$box yMax], [$other yMax]) - max([$box yMin], [$other yMin]) > 0}]
        if {$overlap} {
            error "[$inst getName] overlaps another macro"
        }
    }
    lappend placed $box
    puts [format "%-40s %-4s %9.3f %9.3f" [$inst getName] [$inst getOrient] \
        [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}]]
}
set blocks 0
foreach inst [$block getInsts] {
    incr blocks [[$inst getMaster] isBlock]
}
if {$blocks != [llength $macros]} {
    error "macros of another master are in the design"
}

# HALOS
# Rows are cut one row beyond the long edges and 20 um beyond the short ones.
cut_rows -halo_width_x $halo_short_edge -halo_width_y $halo_long_edge

save_stage 2_macros
