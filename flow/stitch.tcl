source [file dirname [info script]]/settings.tcl
load_stage 7_spares
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

proc location {inst} {
    global units
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2 / $units}] [expr {([$box yMin] + [$box yMax]) / 2 / $units}]
}

# The flop whose data pin the given flop's output drives alone.
proc follower {inst} {
    set net [[$inst findITerm Q] getNet]
    set loads {}
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
    }
    if {[llength $loads] != 1 || [[lindex $loads 0] getMTerm] eq "NULL" || [[[lindex $loads 0] getMTerm] getName] ne "D"} {
        error "[$inst getName] looks like no synchronizer stage: its output drives [llength $loads] pins"
    }
    [lindex $loads 0] getInst
}

# UNITS
# A synchronizer's first stage is chained straight into its second, so that it drives nothing
# but the next flop; every other flop is a unit of its own.
set first_stages {}
set second_stages {}
foreach inst [scan_flops] {
    if {[string match $synchronizer_first_stage [$inst getName]]} {
        lappend first_stages $inst
        lappend second_stages [follower $inst]
    }
}
array set units_of {}
foreach inst [scan_flops] {
    if {$inst in $second_stages} continue
    set clock [clock_source [$inst findITerm CLK]]
    if {![dict exists $scan_chains $clock]} {
        error "[$inst getName] is clocked by '$clock', which has no scan chain"
    }
    set members [list $inst]
    set index [lsearch -exact $first_stages $inst]
    if {$index >= 0} {
        set second [lindex $second_stages $index]
        if {[clock_source [$second findITerm CLK]] ne $clock} {
            error "synchronizer [$inst getName] changes clock between its stages"
        }
        lappend members $second
    }
    lappend units_of($clock) [concat [location $inst] [list $members]]
}

# ORDER
# Each clock's flops are cut into vertical strips of equal flop count, one a chain, and each
# strip is walked in bands from south to north, turning at the end of every band.
set chains {}
foreach {clock count} $scan_chains {
    set units_list [lsort -real -index 0 $units_of($clock)]
    set total 0
    foreach unit $units_list {
        incr total [llength [lindex $unit 2]]
    }
    set strips {}
    set strip {}
    set taken 0
    set chain 1
    foreach unit $units_list {
        lappend strip $unit
        incr taken [llength [lindex $unit 2]]
        if {$chain < $count && $taken >= round($total * $chain / double($count))} {
            lappend strips $strip
            set strip {}
            incr chain
        }
    }
    lappend strips $strip
    foreach strip $strips {
        set bands {}
        foreach unit $strip {
            dict lappend bands [expr {int([lindex $unit 1] / $serpentine_band)}] $unit
        }
        set order {}
        set eastward 1
        foreach band [lsort -integer [dict keys $bands]] {
            set row [lsort -real -index 0 [dict get $bands $band]]
            if {!$eastward} {
                set row [lreverse $row]
            }
            foreach unit $row {
                lappend order {*}[lindex $unit 2]
            }
            set eastward [expr {!$eastward}]
        }
        lappend chains [list $clock $order]
    }
}

# A tie cell or a buffer whose net nothing reads any more goes, with its net. Synthesis drives
# the tied-off scan outputs through buffers, so the buffer's own input is looked at in turn.
proc drop_if_unread {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} return
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
    }
    set inputs {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_tie* $master]} {
            odb::dbInst_destroy $inst
        } elseif {[string match sg13g2_buf_* $master]} {
            lappend inputs [[$inst findITerm A] getNet]
            odb::dbInst_destroy $inst
        }
    }
    if {![llength [$net getITerms]]} {
        odb::dbNet_destroy $net
    }
    foreach input [lsort -unique $inputs] {
        drop_if_unread $input
    }
}

# A port buffer beside the pin, between a port and its net.
proc buffer_port {bterm name} {
    global block port_buffer units
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] $name]
    set inner [odb::dbNet_create $block ${name}_net]
    set outer [$bterm getNet]
    if {[$bterm getIoType] eq "INPUT"} {
        foreach iterm [$outer getITerms] {
            $iterm disconnect
            $iterm connect $inner
        }
        [$buffer findITerm A] connect $outer
        [$buffer findITerm X] connect $inner
    } else {
        $bterm disconnect
        $bterm connect $inner
        [$buffer findITerm A] connect $outer
        [$buffer findITerm X] connect $inner
    }
    set box [$bterm getBBox]
    $buffer setLocation [expr {max([$box xMin], [[$block getCoreArea] xMin])}] [expr {max([$box yMin], [[$block getCoreArea] yMin])}]
    $buffer setPlacementStatus PLACED
}

# STITCHING
set index 0
set report [open $flow_dir/scan_chains.txt w]
puts $report [format "%-5s %-5s %6s  %s" chain clock flops "first ... last"]
foreach chain $chains {
    lassign $chain clock order
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block scan_in_$index]
        $scan_in connect $net
    }
    set position 0
    foreach inst $order {
        set scan_data [$inst findITerm SCD]
        if {[$scan_data getNet] ne "NULL"} {
            set tied [$scan_data getNet]
            $scan_data disconnect
            drop_if_unread $tied
        }
        $scan_data connect $net
        set q [$inst findITerm Q]
        set net [$q getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block scan_${index}_$position]
            $q connect $net
        }
        incr position
    }

    # The RTL ties the scan outputs low until the chains exist.
    set old [$scan_out getNet]
    $scan_out disconnect
    drop_if_unread $old
    $scan_out connect $net
    buffer_port $scan_in scan_in_buffer_$index
    buffer_port $scan_out scan_out_buffer_$index

    if {[lindex $order end] in $first_stages} {
        error "chain $index ends on a synchronizer's first stage"
    }
    puts $report [format "%-5d %-5s %6d  %s ... %s" $index $clock [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]]
    incr index
}
close $report

# CHECKS
# Every scan flop on a chain, and each chain on one clock.
foreach inst [scan_flops] {
    if {[[$inst findITerm SCD] getNet] eq "NULL"} {
        error "[$inst getName] is on no scan chain"
    }
}
foreach chain $chains {
    lassign $chain clock order
    foreach inst $order {
        if {[clock_source [$inst findITerm CLK]] ne $clock} {
            error "[$inst getName] mixes clocks on a $clock chain"
        }
    }
}

# REPAIR
# The scan ports' long wires and the added loads on flop outputs.
estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup
detailed_placement
check_placement
check_supplies
check_constraints

estimate_parasitics -placement
report_stage 8_stitch
save_stage 8_stitch

# The netlist of the placed, stitched design, which equivalence proves against the RTL.
write_verilog $flow_dir/8_stitch.v
