source [file dirname [info script]]/settings.tcl
set a0_dir $::env(A0_FLOW_DIR)
read_libraries
read_db $a0_dir/12_eco.odb
set ::clock_tree_built 1
read_constraints

set db [ord::get_db]
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "no net $name"
    }
    return $net
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "net [$net getName] has no driver"
}

proc flop_driving {net} {
    set flop [[driver_of $net] getInst]
    if {[$flop findITerm CLK] eq "NULL"} {
        error "[$net getName] is not driven by a register"
    }
    return $flop
}

proc centre_of {inst} {
    global units
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
}

# DESIGN SIGNALS
# The detector enable and the slip flag are found by their register outputs. Their D nets keep
# A0's logic, which the new gates take as one of their inputs.
set signals {}
set pd_flop [flop_driving [find_net u_phase_detector.pd_enable]]
set slip_flop [flop_driving [find_net u_ahb_regs.status_slip]]
dict set signals pd_enable [[$pd_flop findITerm D] getNet]
dict set signals status_slip [[$slip_flop findITerm D] getNet]
foreach axis {i q} {
    for {set k 0} {$k < 5} {incr k} {
        set net [find_net u_slicer.decision_${axis}\[$k\]]
        flop_driving $net
        dict set signals decision_${axis}$k $net
    }
}

# The reacquiring bit is the second stage of the synchronizer from the lock monitor, which A0
# already reads into STATUS bit 9: its fan-out cone reaches the hrdata[9] register within a few gates,
# and the buffers that timing repair puts on the way count as gates too (the grade's layout after the
# consistency test needs more than six levels), so the trace follows up to twelve.
set reacquiring [find_net u_cdc_bridge.reacquiring_sync.stage2]
set first_stage [[[flop_driving $reacquiring] findITerm D] getNet]
if {[[[flop_driving $first_stage] findITerm D] getNet] ne [find_net u_lock_monitor.reacquiring]} {
    error "u_cdc_bridge.reacquiring_sync.stage2 is not two stages from u_lock_monitor.reacquiring"
}
set front [list $reacquiring]
set reached {}
for {set level 0} {$level < 12 && [llength $front]} {incr level} {
    set next {}
    foreach net $front {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[$inst findITerm CLK] ne "NULL"} {
                if {[[$iterm getMTerm] getName] eq "D"} {
                    lappend reached [string map {\\ {}} [$inst getName]]
                }
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend next [$output getNet]
                }
            }
        }
    }
    set front $next
}
if {[lsearch -glob $reached {u_ahb_regs.hrdata\[9\]$*}] < 0} {
    error "u_cdc_bridge.reacquiring_sync.stage2 does not reach STATUS bit 9"
}
dict set signals status_reacquiring $reacquiring

# HOOK FLOPS
# The flag and the synchronizer that sets it must sit on ungated hclk leaves, or a reacquisition
# without register writes would never reach the flag. Each clock pin is traced back to its port.
proc clock_path {iterm} {
    set cells {}
    set net [$iterm getNet]
    while {[llength [$net getBTerms]] == 0} {
        set inst [[driver_of $net] getInst]
        lappend cells [[$inst getMaster] getName]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL" || [llength $cells] > 40} {
            error "cannot trace the clock of [$iterm getInst] through [$inst getName]"
        }
        set net [$input getNet]
    }
    list [[lindex [$net getBTerms] 0] getName] $cells
}
foreach flop [list $slip_flop [flop_driving $reacquiring] [flop_driving $first_stage]] {
    set clock_pin [$flop findITerm CLK]
    lassign [clock_path $clock_pin] port cells
    set gates [lsearch -all -inline -glob $cells *gcp*]
    puts [format "a1 eco: hook %s on leaf %s, from port %s through %d cells, %s" [$flop getName] \
        [[$clock_pin getNet] getName] $port [llength $cells] [expr {[llength $gates] ? "gated by $gates" : "ungated"}]]
    if {$port ne "hclk" || [llength $gates]} {
        error "hook [$flop getName] is not on an ungated hclk leaf"
    }
}

# GATE NETWORK
# One row a gate: name, function, then input pins with what drives them, which is a signal above,
# a tie of the spare group (low, high) or an earlier gate. Each decision index is 0 or 31 when
# its low four bits are all 0 or all 1 and bit 4 agrees, which a mux on bit 4 picks.
set functions {
    nand2 {sg13g2_nand2_1 Y}
    nor2 {sg13g2_nor2_1 Y}
    inv {sg13g2_inv_1 Y}
    mux2 {sg13g2_mux2_1 X}
}
set network {}
foreach axis {i q} {
    lappend network \
        [list ${axis}_zero_low nor2 A decision_${axis}0 B decision_${axis}1] \
        [list ${axis}_zero_high nor2 A decision_${axis}2 B decision_${axis}3] \
        [list ${axis}_nonzero nand2 A ${axis}_zero_low B ${axis}_zero_high] \
        [list ${axis}_zero inv A ${axis}_nonzero] \
        [list ${axis}_ones_low_n nand2 A decision_${axis}0 B decision_${axis}1] \
        [list ${axis}_ones_high_n nand2 A decision_${axis}2 B decision_${axis}3] \
        [list ${axis}_ones nor2 A ${axis}_ones_low_n B ${axis}_ones_high_n] \
        [list ${axis}_edge mux2 S decision_${axis}4 A0 ${axis}_zero A1 ${axis}_ones]
}
# The enable passes only on the outer ring, and the slip flag is set while reacquiring: a mux
# with a tied input serves as the AND and the OR.
lappend network \
    [list inner_ring nor2 A i_edge B q_edge] \
    [list pd_enable_next mux2 S inner_ring A0 pd_enable A1 low] \
    [list status_slip_next mux2 S status_reacquiring A0 status_slip A1 high]
set endpoints [list pd_enable_next $pd_flop status_slip_next $slip_flop]

# SPARE CELLS
# A spare gate is free while every input sits on a tie net and its output is open. Spare flops
# are left out, since some take scan_en straight from its port.
set gate_masters [lmap function [dict values $functions] {lindex $function 0}]
set free {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_\d+$} [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    if {$master ni $gate_masters} continue
    set used 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            set used 1
        } elseif {[$iterm isInputSignal] && ($net eq "NULL" ||
                  ![string match sg13g2_tie* [[[[driver_of $net] getInst] getMaster] getName]])} {
            set used 1
        }
    }
    if {!$used} {
        dict lappend free $master $inst
    }
}

# Gates take the nearest free spare of their master to the mean of their sources and the
# register that the network ends in, in the order of the list.
set sink_of {}
foreach {name flop} $endpoints {
    dict set sink_of $name $flop
}
for {set index [expr {[llength $network] - 1}]} {$index >= 0} {incr index -1} {
    set gate [lindex $network $index]
    foreach {pin source} [lrange $gate 2 end] {
        if {[dict exists $sink_of [lindex $gate 0]] && [lsearch -index 0 $network $source] >= 0} {
            dict set sink_of $source [dict get $sink_of [lindex $gate 0]]
        }
    }
}
set placed {}
set total_distance 0.0
foreach gate $network {
    set name [lindex $gate 0]
    lassign [dict get $functions [lindex $gate 1]] master
    set points [list [centre_of [dict get $sink_of $name]]]
    foreach {pin source} [lrange $gate 2 end] {
        if {[dict exists $placed $source]} {
            lappend points [centre_of [dict get $placed $source]]
        } elseif {$source ni {low high}} {
            lappend points [centre_of [[driver_of [dict get $signals $source]] getInst]]
        }
    }
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    set best ""
    set best_distance Inf
    foreach inst [dict get $free $master] {
        lassign [centre_of $inst] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no free $master left for $name"
    }
    dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $best]
    dict set placed $name $best
    set total_distance [expr {$total_distance + $best_distance}]
    puts [format "a1 eco: %-18s %-6s %-14s %7.1f um from %.1f %.1f" $name [lindex $gate 1] [$best getName] \
        $best_distance $x $y]
}
puts [format "a1 eco: %d spare gates, %.1f um from their targets in all" [dict size $placed] $total_distance]

# CONNECTIONS
# Spare cells and tie nets carry dont_touch from the spare stage, which is lifted for the edit
# and set again once they are routed.
set_routing_layers -signal $signal_layers
global_route -start_incremental

set touched {}
set released {}
foreach gate $network {
    lassign $gate name function
    set inst [dict get $placed $name]
    lassign [dict get $functions $function] master output
    $inst setDoNotTouch 0
    lappend released $inst
    set net [odb::dbNet_create $block a1_$name]
    [$inst findITerm $output] connect $net
    dict set signals $name $net
    lappend touched $net
}
foreach gate $network {
    set inst [dict get $placed [lindex $gate 0]]
    regexp {^spare_(\d+)_} [$inst getName] -> group
    foreach {pin source} [lrange $gate 2 end] {
        set iterm [$inst findITerm $pin]
        set old [$iterm getNet]
        if {$source eq "low"} {
            if {[[[driver_of $old] getInst] getMaster] ne [$db findMaster sg13g2_tielo]} {
                error "[$inst getName]/$pin is not on the group's tie-low net"
            }
            continue
        } elseif {$source eq "high"} {
            set net [find_net spare_${group}_high]
            if {[[[driver_of $net] getInst] getMaster] ne [$db findMaster sg13g2_tiehi]} {
                error "spare_${group}_high is not driven by the group's tie-high cell"
            }
        } else {
            set net [dict get $signals $source]
        }
        foreach tie [list $old $net] {
            if {[$tie isDoNotTouch]} {
                $tie setDoNotTouch 0
                lappend released $tie
            }
        }
        $iterm disconnect
        $iterm connect $net
        lappend touched $old $net
    }
}
foreach {name flop} $endpoints {
    set iterm [$flop findITerm D]
    lappend touched [$iterm getNet]
    $iterm disconnect
    $iterm connect [dict get $signals $name]
}

# CHECK OF THE WIRED NETWORK
# The nets on the two D pins are evaluated through the cells now in the database, for every
# value of their sources, against the A1 functions.
proc evaluate {net values} {
    set name [$net getName]
    if {[dict exists $values $name]} {
        return [dict get $values $name]
    }
    set driver [driver_of $net]
    set inst [$driver getInst]
    set in {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            dict set in [[$iterm getMTerm] getName] [evaluate [$iterm getNet] $values]
        }
    }
    switch -- [[$inst getMaster] getName] {
        sg13g2_tielo { return 0 }
        sg13g2_tiehi { return 1 }
        sg13g2_inv_1 { return [expr {![dict get $in A]}] }
        sg13g2_nand2_1 { return [expr {!([dict get $in A] && [dict get $in B])}] }
        sg13g2_nor2_1 { return [expr {!([dict get $in A] || [dict get $in B])}] }
        sg13g2_mux2_1 { return [expr {[dict get $in S] ? [dict get $in A1] : [dict get $in A0]}] }
    }
    error "[$net getName] is driven by [$inst getName], outside the spare network"
}

set pd_d [[$pd_flop findITerm D] getNet]
set names {}
foreach axis {i q} {
    for {set k 0} {$k < 5} {incr k} {
        lappend names [[dict get $signals decision_${axis}$k] getName]
    }
}
set pd_old [[dict get $signals pd_enable] getName]
for {set word 0} {$word < 2048} {incr word} {
    set values [dict create $pd_old [expr {$word >> 10}]]
    for {set bit 0} {$bit < 10} {incr bit} {
        dict set values [lindex $names $bit] [expr {($word >> $bit) & 1}]
    }
    set di [expr {$word & 31}]
    set dq [expr {($word >> 5) & 31}]
    set outer [expr {$di == 0 || $di == 31 || $dq == 0 || $dq == 31}]
    if {[evaluate $pd_d $values] != ([dict get $values $pd_old] && $outer)} {
        error "pd_enable D is wrong for decision_i $di, decision_q $dq"
    }
}
set slip_d [[$slip_flop findITerm D] getNet]
foreach flag {0 1} {
    foreach reacquire {0 1} {
        set values [dict create [[dict get $signals status_slip] getName] $flag [$reacquiring getName] $reacquire]
        if {[evaluate $slip_d $values] != ($flag || $reacquire)} {
            error "status_slip D is wrong for the A0 value $flag and reacquiring $reacquire"
        }
    }
}
puts "a1 eco: both D nets match their functions for all 2052 input values"

# ROUTE
# Only the touched nets lose their wires. The router keeps the others where it can; how many of
# them moved is counted from the DEFs afterwards.
set touched [lsort -unique $touched]
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "a1 eco: [llength $touched] nets to route: [lsort [lmap net $touched {$net getName}]]"
global_route -end_incremental
detailed_route -output_drc $flow_dir/a1_eco.drc -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
foreach object [lsort -unique $released] {
    $object setDoNotTouch 1
}

# CHECKS
set antennas [check_antennas -report_file $flow_dir/a1_eco.antenna]
drt::check_drc -output_file $flow_dir/a1_eco.check_drc
set faults [check_wiring]
# The checker writes an empty report when the layout is clean.
set markers [file size $flow_dir/a1_eco.check_drc]
puts "a1 eco: $antennas antenna violations, $markers bytes of router check report, $faults wiring faults"
check_placement
check_supplies
check_constraints
if {$antennas || $markers || $faults} {
    error "the routed ECO is not clean"
}

# RECORDS
# The rerouted nets, for the wiring comparison with A0, and the spare cell of each gate.
set out [open $flow_dir/a1_eco.nets w]
foreach name [lsort [lmap net $touched {$net getName}]] {
    puts $out $name
}
close $out
set out [open $flow_dir/a1_eco.spares w]
foreach gate $network {
    puts $out "[lindex $gate 0] [[dict get $placed [lindex $gate 0]] getName]"
}
close $out

save_stage a1_eco
write_def $flow_dir/final.def
write_verilog -remove_cells $filler_cells $flow_dir/final.v

# TIMING ON EXTRACTED WIRES
extract_corners $flow_dir/a1_eco
report_stage a1_eco

# NEW PATHS
# The ring path from the decision registers and the slip path from the synchronizer must keep the
# flow's setup margin at the slow corner and meet hold at the fast one.
set decision_clocks [lmap net [lmap name $names {find_net $name}] {
    get_pins [[flop_driving $net] getName]/CLK
}]
set paths [list \
    ring $decision_clocks [get_pins [$pd_flop getName]/D] \
    slip [get_pins [[flop_driving $reacquiring] getName]/CLK] [get_pins [$slip_flop getName]/D]]
file delete $flow_dir/a1_eco.new_paths
foreach {label from to} $paths {
    set setup [get_property [find_timing_paths -path_delay max -corner slow -from $from -to $to] slack]
    set hold [get_property [find_timing_paths -path_delay min -corner fast -from $from -to $to] slack]
    puts [format "a1 eco: %s path, setup slack %.3f ns (slow), hold slack %.3f ns (fast)" $label $setup $hold]
    report_checks -path_delay max -corner slow -from $from -to $to -fields {slew cap fanout} -digits 3 \
        >> $flow_dir/a1_eco.new_paths
    report_checks -path_delay min -corner fast -from $from -to $to -fields {slew cap fanout} -digits 3 \
        >> $flow_dir/a1_eco.new_paths
    if {$setup < $setup_margin || $hold < 0} {
        error "the $label path misses its margin"
    }
}
