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

# SPARE FLOPS ON FUNCTIONAL LEAVES
# The tree builder clusters the spare flops that stand alone along the macros and in the open
# area into leaves of their own. Such a leaf switches for nothing and no functional path proves
# its timing, so each spare flop moves to the nearest free-running leaf of its clock that
# clocks functional flops and has room under the fanout limit, and emptied leaf buffers go.
proc clock_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# The clock port behind a net through tree buffers alone, or nothing behind a clock gate.
proc free_running_root {net} {
    global cts_buffers cts_root_buffer
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [net_driver $net]
        if {$driver eq "NULL" || [[$driver getMaster] getName] ni [concat $cts_buffers $cts_root_buffer]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

set leaves {}
foreach inst [scan_flops] {
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL" && [lsearch -exact $leaves $net] < 0} {
        lappend leaves $net
    }
}
set spare_leaves {}
set open_leaves {}
foreach net $leaves {
    set functional 0
    foreach iterm [clock_sinks $net] {
        if {![string match spare_* [[$iterm getInst] getName]]} {
            incr functional
        }
    }
    set root [free_running_root $net]
    if {$functional == 0} {
        lappend spare_leaves $net
    } elseif {$root ne "" && [llength [clock_sinks $net]] < $cts_cluster_size} {
        lappend open_leaves [list $net $root]
    }
}

# Where every free-running leaf of a clock is full, the one nearest the spare flop is split: a
# twin of its buffer on the same input takes the half of its sinks nearest the flop, and the
# spare flop joins that half. This happens on hclk, whose few free-running leaves are full.
set split 0
proc split_leaf {flop root} {
    global leaves open_leaves split block
    set units [$block getDbUnitsPerMicron]
    lassign [$flop getLocation] x y
    set best ""
    set best_distance Inf
    foreach net $leaves {
        if {[free_running_root $net] ne $root} continue
        set functional 0
        foreach sink [clock_sinks $net] {
            if {![string match spare_* [[$sink getInst] getName]]} {
                incr functional
            }
        }
        if {$functional < 2} continue
        set driver [net_driver $net]
        lassign [$driver getLocation] dx dy
        set distance [expr {hypot($dx - $x, $dy - $y) / $units}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $net
        }
    }
    if {$best eq ""} {
        return ""
    }
    set driver [net_driver $best]
    set twin [odb::dbInst_create $block [$driver getMaster] clkbuf_spare_leaf_${split}_$root]
    $twin setLocation {*}[$driver getLocation]
    $twin setPlacementStatus PLACED
    [$twin findITerm A] connect [[$driver findITerm A] getNet]
    set half [odb::dbNet_create $block clknet_spare_leaf_${split}_$root]
    $half setSigType CLOCK
    [$twin findITerm X] connect $half
    set sinks {}
    foreach sink [clock_sinks $best] {
        lassign [[$sink getInst] getLocation] sx sy
        lappend sinks [list [expr {hypot($sx - $x, $sy - $y)}] $sink]
    }
    set sinks [lsort -real -index 0 $sinks]
    foreach entry [lrange $sinks 0 [expr {[llength $sinks] / 2 - 1}]] {
        set sink [lindex $entry 1]
        $sink disconnect
        $sink connect $half
    }
    lappend leaves $half
    lappend open_leaves [list $half $root]
    incr split
    puts [format "leaf %s split for %s: %d sinks stay, %d move to %s" [$best getName] [$flop getName] \
        [llength [clock_sinks $best]] [llength [clock_sinks $half]] [$half getName]]
    return $half
}

set moved 0
set receivers {}
foreach net $spare_leaves {
    foreach iterm [clock_sinks $net] {
        set flop [$iterm getInst]
        set root [clock_source $iterm]
        lassign [$flop getLocation] x y
        set best ""
        set best_distance Inf
        foreach entry $open_leaves {
            lassign $entry candidate candidate_root
            if {$candidate_root ne $root || [llength [clock_sinks $candidate]] >= $cts_cluster_size} continue
            foreach sink [clock_sinks $candidate] {
                lassign [[$sink getInst] getLocation] sx sy
                set distance [expr {hypot($sx - $x, $sy - $y) / [$block getDbUnitsPerMicron]}]
                if {$distance < $best_distance} {
                    set best_distance $distance
                    set best $candidate
                }
            }
        }
        if {$best eq ""} {
            set best [split_leaf $flop $root]
            set best_distance 0.0
        }
        if {$best eq ""} {
            error "no functional leaf of $root has room for [$flop getName]"
        }
        $iterm disconnect
        $iterm connect $best
        if {[lsearch -exact $receivers $best] < 0} {
            lappend receivers $best
        }
        incr moved
        puts [format "spare %s: %s to %s, %.1f um" [$flop getName] [$net getName] [$best getName] $best_distance]
    }
}

# A leaf that takes a distant spare drives a longer wire, so its buffer goes one size up to
# keep the clock slew.
set upsized 0
foreach net $receivers {
    set driver [net_driver $net]
    set index [lsearch -exact $cts_buffers [[$driver getMaster] getName]]
    if {$index >= 0 && $index + 1 < [llength $cts_buffers]} {
        $driver swapMaster [[ord::get_db] findMaster [lindex $cts_buffers [expr {$index + 1}]]]
        incr upsized
    }
}

set removed 0
set nets $spare_leaves
while {[llength $nets]} {
    set next {}
    foreach net $nets {
        if {[llength [clock_sinks $net]]} continue
        set driver [net_driver $net]
        if {$driver eq "NULL"} continue
        set input [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr removed
        if {$input ne "NULL" && [llength [$input getBTerms]] == 0 && [lsearch -exact $next $input] < 0} {
            lappend next $input
        }
    }
    set nets $next
}
puts "spare flops moved to functional leaves: $moved, leaves split: $split, leaf buffers upsized: $upsized, removed: $removed"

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
