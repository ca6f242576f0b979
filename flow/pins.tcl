source [file dirname [info script]]/settings.tcl
load_stage 2_macros

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($units)}]
set core_y0 [expr {[$core yMin] / double($units)}]
set core_x1 [expr {[$core xMax] / double($units)}]
set core_y1 [expr {[$core yMax] / double($units)}]
set die [$block getDieArea]
set die_x1 [expr {[$die xMax] / double($units)}]

proc bits {name width} {
    set names {}
    for {set i 0} {$i < $width} {incr i} {
        lappend names "$name\[$i\]"
    }
    return $names
}

# Spreads the named pins evenly over the span from low to high along one edge.
proc place_span {pins edge layer low high} {
    set step [expr {($high - $low) / [llength $pins]}]
    set position [expr {$low + $step / 2}]
    foreach pin $pins {
        if {$edge eq "west"} {
            place_pin -pin_name $pin -layer $layer -location [list 0 $position] -force_to_die_boundary
        } else {
            place_pin -pin_name $pin -layer $layer -location [list $position 0] -force_to_die_boundary
        }
        set position [expr {$position + $step}]
    }
}

# MACRO OUTLINES
# Tap banks on the west side, with their halos, split the west edge into the south-west region
# and the west channel. The lowest of them bounds the AHB span of the south edge.
set west_banks {}
set pilot_west $core_x1
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    if {$master eq $tap_bank_master && [$box xMin] / double($units) < ($core_x0 + $core_x1) / 2} {
        lappend west_banks [list [expr {[$box yMin] / double($units) - $halo_long_edge}] \
            [expr {[$box yMax] / double($units) + $halo_long_edge}] [expr {[$box xMax] / double($units)}]]
    }
    if {$master eq $pilot_buffer_master} {
        set pilot_west [expr {min($pilot_west, [$box xMin] / double($units))}]
    }
}
set west_banks [lsort -real -index 0 $west_banks]
if {[llength $west_banks] != 2} {
    error "expected two tap banks on the west side, found [llength $west_banks]"
}
lassign [lindex $west_banks 0] lower_bottom lower_top lower_east
lassign [lindex $west_banks 1] upper_bottom upper_top

# WEST EDGE
# Fabric clock, reset and the two fabric chains beside the register file in the south-west.
# Modem clock, reset, test controls and the six modem chains in the west channel.
set fabric_pins [list hclk hresetn {scan_in[6]} {scan_out[6]} {scan_in[7]} {scan_out[7]}]
set modem_pins [concat [bits scan_in 6] scan_mode scan_en mclk mrst_n [bits scan_out 6]]
set low [expr {$core_y0 + 0.2 * ($lower_bottom - $core_y0)}]
set high [expr {$core_y0 + 0.8 * ($lower_bottom - $core_y0)}]
place_span $fabric_pins west $west_pin_layer $low $high
set low [expr {$lower_top + 0.2 * ($upper_bottom - $lower_top)}]
set high [expr {$lower_top + 0.8 * ($upper_bottom - $lower_top)}]
place_span $modem_pins west $west_pin_layer $low $high

# SOUTH EDGE
# West to east: AHB under the lower west tap bank, then the sample and symbol ports in the
# south-middle, between that bank and the pilot buffers.
set ahb [concat hsel [bits haddr 14] [bits htrans 2] hwrite [bits hsize 3] [bits hwdata 32] hready \
    hreadyout hresp [bits hrdata 32] irq]
set front_end [concat fe_valid fe_sof [bits fe_i 12] [bits fe_q 12]]
set forwarded [concat fwd_valid fwd_sof [bits fwd_i 12] [bits fwd_q 12]]
set twin [concat tw_valid tw_sof [bits tw_i 12] [bits tw_q 12]]
set symbols [concat sym_valid [bits sym_i 14] [bits sym_q 14] [bits sym_dec_i 5] [bits sym_dec_q 5]]
set clear_x [expr {$halo_short_edge + $edge_rows * $row_height}]
place_span $ahb south $south_pin_layer [expr {$core_x0 + $clear_x}] $lower_east

set streams [list $front_end $forwarded $twin $symbols]
set count [llength [concat {*}$streams]]
set low [expr {$lower_east + $south_group_gap}]
set high [expr {max($pilot_west - $south_group_gap, $low + $count * 4 * $site_width)}]
set pitch [expr {($high - $low - ([llength $streams] - 1) * $south_group_gap) / $count}]
foreach group $streams {
    set end [expr {$low + [llength $group] * $pitch}]
    place_span $group south $south_pin_layer $low $end
    set low [expr {$end + $south_group_gap}]
}

# CHECKS
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [$bterm getBBox]
    set edge [expr {[$box xMin] == 0 ? "west" : ([$box yMin] == 0 ? "south" : "other")}]
    set name [$bterm getName]
    set wanted [expr {$name in [concat $fabric_pins $modem_pins] ? "west" : "south"}]
    if {[$bterm getFirstPinPlacementStatus] eq "NONE" || $edge ne $wanted} {
        error "port $name is on the $edge edge, not the $wanted edge"
    }
}

save_stage 3_pins
