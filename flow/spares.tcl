source [file dirname [info script]]/settings.tcl
load_stage 6_place
set_dont_use $dont_use_cells

set db [ord::get_db]
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / $units}]
set core_y0 [expr {[$core yMin] / $units}]
set core_x1 [expr {[$core xMax] / $units}]
set core_y1 [expr {[$core yMax] / $units}]

# GROUP
# Gates and a scan flop side by side in one row, with a tie cell of each kind for their inputs.
lassign $spare_ties low_master low_pin high_master high_pin
set group_masters [concat $spare_gates [list $spare_flop $low_master $high_master]]
set group_width 0.0
foreach master $group_masters {
    set group_width [expr {$group_width + [[$db findMaster $master] getWidth] / $units}]
}
# Reach counts from the gates and the flop, which stand first in the group, and not from the tie
# cells at its east end, as the floorplan check counts it.
set reach_width $group_width
foreach master [list $low_master $high_master] {
    set reach_width [expr {$reach_width - [[$db findMaster $master] getWidth] / $units}]
}

# Planning keeps some reach in hand for the moves of legalization; the check at the end does not.
set plan_reach [expr {$spare_reach - 4.0}]

# ROW PIECES
set pieces {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend pieces [list [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}] [expr {[$box xMax] / $units}]]
}

# Lower-left corner of the group's place nearest to a point, inside one row piece.
proc legal_spot {x y} {
    global pieces group_width row_height site_width core_x0
    set best {}
    set best_distance Inf
    foreach piece $pieces {
        lassign $piece low row_y high
        if {$high - $low < $group_width} continue
        set left [expr {min(max($x - $group_width / 2, $low), $high - $group_width)}]
        set left [expr {$core_x0 + ceil(($left - $core_x0) / $site_width) * $site_width}]
        if {$left + $group_width > $high} continue
        set distance [expr {hypot($left + $group_width / 2 - $x, $row_y + $row_height / 2 - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best [list $left $row_y]
        }
    }
    return $best
}

proc box_distance {x y box} {
    lassign $box x0 y0 x1 y1
    set dx [expr {max($x0 - $x, 0.0, $x - $x1)}]
    set dy [expr {max($y0 - $y, 0.0, $y - $y1)}]
    expr {hypot($dx, $dy)}
}

# Group boxes in bins twice as wide as the reach, for the coverage search.
set bin_size [expr {2 * $spare_reach}]
set groups {}
array set bins {}
proc add_group {x y} {
    global groups bins group_width reach_width row_height bin_size
    set spot [legal_spot $x $y]
    if {$spot eq ""} {
        error "no row piece holds a spare group near $x $y"
    }
    lassign $spot left bottom
    set box [list $left $bottom [expr {$left + $reach_width}] [expr {$bottom + $row_height}]]
    lappend groups $box
    set bin [expr {int(($left + $group_width / 2) / $bin_size)}],[expr {int(($bottom + $row_height / 2) / $bin_size)}]
    lappend bins($bin) $box
}

proc nearest_box {x y} {
    global bins bin_size
    set bx [expr {int($x / $bin_size)}]
    set by [expr {int($y / $bin_size)}]
    set best Inf
    for {set i -1} {$i <= 1} {incr i} {
        for {set j -1} {$j <= 1} {incr j} {
            if {![info exists bins([expr {$bx + $i}],[expr {$by + $j}])]} continue
            foreach box $bins([expr {$bx + $i}],[expr {$by + $j}]) {
                set best [expr {min($best, [box_distance $x $y $box])}]
            }
        }
    }
    return $best
}

# MACRO OUTLINES
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}] \
        [expr {[$box xMax] / $units}] [expr {[$box yMax] / $units}]]
}

# ALONG THE MACROS
# The middle of a macro is reached only from the first rows beyond its long edges, so groups
# stand there close enough for their reach to meet over the midline.
foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    set depth [expr {($y1 - $y0) / 2 + $halo_long_edge}]
    set spread [expr {sqrt(max($plan_reach * $plan_reach - $depth * $depth, 0.0))}]
    set pitch [expr {$group_width + 2 * $spread}]
    set count [expr {int(ceil(($x1 - $x0) / $pitch))}]
    set pitch [expr {($x1 - $x0) / $count}]
    for {set i 0} {$i < $count} {incr i} {
        set x [expr {$x0 + ($i + 0.5) * $pitch}]
        foreach y [list [expr {$y0 - $halo_long_edge - $row_height / 2}] [expr {$y1 + $halo_long_edge + $row_height / 2}]] {
            if {$y > $core_y0 && $y < $core_y1} {
                add_group $x $y
            }
        }
    }
}

# OPEN AREA
# A square lattice covers the rest, then every core point still out of reach gets a group.
for {set y [expr {$core_y0 + $spare_lattice / 2}]} {$y < $core_y1} {set y [expr {$y + $spare_lattice}]} {
    for {set x [expr {$core_x0 + $spare_lattice / 2}]} {$x < $core_x1} {set x [expr {$x + $spare_lattice}]} {
        if {[nearest_box $x $y] > $spare_lattice / 2} {
            add_group $x $y
        }
    }
}

set xs {}
for {set x $core_x0} {$x < $core_x1} {set x [expr {$x + $spare_sample}]} {
    lappend xs $x
}
lappend xs $core_x1
set ys {}
for {set y $core_y0} {$y < $core_y1} {set y [expr {$y + $spare_sample}]} {
    lappend ys $y
}
lappend ys $core_y1
foreach y $ys {
    foreach x $xs {
        if {[nearest_box $x $y] > $plan_reach} {
            add_group [expr {min(max($x, $core_x0 + $plan_reach / 2), $core_x1 - $plan_reach / 2)}] \
                [expr {min(max($y, $core_y0 + $plan_reach / 2), $core_y1 - $plan_reach / 2)}]
            if {[nearest_box $x $y] > $plan_reach} {
                add_group $x $y
            }
        }
    }
}

# CLOCK DOMAINS OF THE EXISTING FLOPS
set flops {}
foreach inst [scan_flops] {
    lassign [$inst getLocation] x y
    lappend flops [list [expr {$x / $units}] [expr {$y / $units}] [clock_source [$inst findITerm CLK]]]
}
proc nearest_domain {x y} {
    global flops
    set best Inf
    set domain ""
    foreach flop $flops {
        lassign $flop fx fy clock
        set distance [expr {hypot($fx - $x, $fy - $y)}]
        if {$distance < $best} {
            set best $distance
            set domain $clock
        }
    }
    return $domain
}

# The A1 revision needs a few spare flops on the fabric clock. Where too few groups lie beside
# the register file, more go onto its flops, each as far as possible from the others.
set domains {}
foreach box $groups {
    lassign $box x0 y0 x1 y1
    lappend domains [nearest_domain [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}
set fabric_flops [lmap flop $flops {expr {[lindex $flop 2] eq "hclk" ? $flop : [continue]}}]
while {[llength [lsearch -all $domains hclk]] < $spare_fabric_flops} {
    set far {}
    set far_distance -1
    foreach flop $fabric_flops {
        lassign $flop fx fy
        set distance [nearest_box $fx $fy]
        if {$distance > $far_distance} {
            set far_distance $distance
            set far $flop
        }
    }
    if {$far eq ""} {
        error "no flop on hclk to place fabric spares beside"
    }
    add_group {*}[lrange $far 0 1]
    lappend domains hclk
}

# INSTANCES
set scan_enable [[$block findBTerm scan_en] getNet]
set index 0
proc create_group {box domain {ties_first 0}} {
    global db block units index group_masters low_master low_pin high_master high_pin spare_flop scan_enable
    lassign $box left bottom
    set low [odb::dbNet_create $block spare_${index}_low]
    set high [odb::dbNet_create $block spare_${index}_high]
    set x $left
    set part 0
    set order $group_masters
    if {$ties_first} {
        set order [concat [lrange $group_masters end-1 end] [lrange $group_masters 0 end-2]]
    }
    foreach master $order {
        set inst [odb::dbInst_create $block [$db findMaster $master] spare_${index}_$part]
        $inst setLocation [expr {round($x * $units)}] [expr {round($bottom * $units)}]
        $inst setPlacementStatus PLACED
        set x [expr {$x + [[$inst getMaster] getWidth] / $units}]
        incr part
        if {$master eq $low_master} {
            [$inst findITerm $low_pin] connect $low
        } elseif {$master eq $high_master} {
            [$inst findITerm $high_pin] connect $high
        } elseif {$master eq $spare_flop} {
            [$inst findITerm D] connect $low
            [$inst findITerm RESET_B] connect $high
            [$inst findITerm SCE] connect $scan_enable
            [$inst findITerm CLK] connect [[$block findBTerm $domain] getNet]
            continue
        } else {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $low
                }
            }
        }
        $inst setDoNotTouch 1
    }
    $low setDoNotTouch 1
    $high setDoNotTouch 1
    incr index
}
foreach box $groups domain $domains {
    create_group $box $domain
}
puts "spare groups: $index, on hclk: [llength [lsearch -all $domains hclk]]"

# LEGALIZATION
detailed_placement
check_placement
check_supplies

# REACH AFTER LEGALIZATION
# Reach from every core point to the nearest spare gate or flop (tie cells not counted), as the
# floorplan check counts it, from the legalized cells. Legalization can push a group some um away
# where the rows are full, so a point left beyond the reach less a margin for the later stages'
# moves gets a group of its own, and the cells are legalized again. The points lie every 4 um, the
# core's edges included.
set repair_reach [expr {$spare_reach - 3.0}]
set fine_step 4.0
set fine_xs {}
for {set x $core_x0} {$x < $core_x1} {set x [expr {$x + $fine_step}]} {
    lappend fine_xs $x
}
lappend fine_xs $core_x1
set fine_ys {}
for {set y $core_y0} {$y < $core_y1} {set y [expr {$y + $fine_step}]} {
    lappend fine_ys $y
}
lappend fine_ys $core_y1
proc legalized_reach {} {
    global block units low_master high_master bins bin_size fine_xs fine_ys spare_area cell_area
    array unset bins
    array set bins {}
    set spare_area 0.0
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set area [expr {[$master getWidth] * [$master getHeight] / $units / $units}]
        if {![string match spare_* [$inst getName]]} {
            set cell_area [expr {$cell_area + $area}]
            continue
        }
        if {[$master getName] in [list $low_master $high_master]} {
            continue
        }
        set spare_area [expr {$spare_area + $area}]
        set box [$inst getBBox]
        set cell [list [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}] [expr {[$box xMax] / $units}] [expr {[$box yMax] / $units}]]
        lassign $cell x0 y0 x1 y1
        lappend bins([expr {int(($x0 + $x1) / 2 / $bin_size)}],[expr {int(($y0 + $y1) / 2 / $bin_size)}]) $cell
    }
    set worst [list 0.0 0.0 0.0]
    foreach y $fine_ys {
        foreach x $fine_xs {
            set distance [nearest_box $x $y]
            if {$distance > [lindex $worst 0]} {
                set worst [list $distance $x $y]
            }
        }
    }
    return $worst
}
# The new group takes the free place in a row piece, clear of the other spare cells, whose gates and
# flop lie nearest to the point, with its tie cells at whichever end keeps them farther from it, and
# is held fixed while the other cells are legalized around it. A round that cannot bring the point
# nearer adds nothing.
proc repair_spot {x y} {
    global block units pieces group_width reach_width row_height site_width core_x0 spare_reach
    set spares {}
    foreach inst [$block getInsts] {
        if {![string match spare_* [$inst getName]]} continue
        set box [$inst getBBox]
        lappend spares [list [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}] [expr {[$box xMax] / $units}]]
    }
    set best {}
    set best_distance Inf
    foreach piece $pieces {
        lassign $piece low row_y high
        if {$high - $low < $group_width} continue
        if {abs($row_y + $row_height / 2 - $y) > $spare_reach} continue
        set taken {}
        foreach spare $spares {
            lassign $spare sx0 sy sx1
            if {abs($sy - $row_y) < 0.01} {
                lappend taken [list $sx0 $sx1]
            }
        }
        set ideal [expr {min(max($x - $reach_width / 2, $low), $high - $group_width)}]
        set ideal [expr {$core_x0 + round(($ideal - $core_x0) / $site_width) * $site_width}]
        for {set step 0} {$step < 200} {incr step} {
            foreach sign {1 -1} {
                set left [expr {$ideal + $sign * $step * $site_width}]
                if {$left < $low || $left + $group_width > $high} continue
                set clear 1
                foreach span $taken {
                    lassign $span sx0 sx1
                    if {$left < $sx1 && $left + $group_width > $sx0} {
                        set clear 0
                        break
                    }
                }
                if {!$clear} continue
                foreach ties_first {0 1} {
                    set input_left [expr {$ties_first ? $left + $group_width - $reach_width : $left}]
                    set input_box [list $input_left $row_y [expr {$input_left + $reach_width}] [expr {$row_y + $row_height}]]
                    set distance [box_distance $x $y $input_box]
                    if {$distance < $best_distance} {
                        set best_distance $distance
                        set best [list $left $row_y [expr {$left + $group_width}] [expr {$row_y + $row_height}] $ties_first $distance]
                    }
                }
            }
        }
    }
    return $best
}
for {set round 0} {$round < 4} {incr round} {
    lassign [legalized_reach] worst worst_x worst_y
    if {$worst <= $repair_reach} break
    set spot [repair_spot $worst_x $worst_y]
    if {$spot eq ""} {
        error "no free place for a spare group near $worst_x $worst_y"
    }
    lassign $spot x0 y0 x1 y1 ties_first distance
    if {$distance > $worst - 0.5} {
        puts [format "spare reach %.1f um at (%.1f, %.1f) after legalization: no free place nearer" $worst $worst_x $worst_y]
        break
    }
    puts [format "spare reach %.1f um at (%.1f, %.1f) after legalization: one more group at (%.1f, %.1f), %.1f um" \
        $worst $worst_x $worst_y $x0 $y0 $distance]
    set first $index
    create_group [list $x0 $y0 $x1 $y1] [nearest_domain [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] $ties_first
    set added [lmap inst [$block getInsts] {expr {[string match spare_${first}_* [$inst getName]] ? $inst : [continue]}}]
    foreach row [$block getRows] {
        if {abs([[$row getBBox] yMin] / $units - $y0) < 0.01} {
            set orient [$row getOrient]
        }
    }
    foreach inst $added {
        lassign [$inst getLocation] inst_x inst_y
        $inst setOrient $orient
        $inst setLocation $inst_x $inst_y
        $inst setPlacementStatus FIRM
    }
    detailed_placement
    foreach inst $added {
        $inst setPlacementStatus PLACED
    }
    check_placement
}

# CHECKS
# The reach and the spare area against the cells.
lassign [legalized_reach] worst
set share [expr {$spare_area / $cell_area}]
puts [format "spare groups %d, spare reach %.1f um at worst, spare area %.0f um2 (%.2f%% of the cells)" $index $worst $spare_area [expr {100 * $share}]]
if {$worst > $spare_reach} {
    error "a core point is [format %.1f $worst] um from the nearest spare gate or flop"
}
if {$share < $spare_area_share} {
    error "spare area is [format %.2f [expr {100 * $share}]]% of the cell area"
}

save_stage 7_spares
