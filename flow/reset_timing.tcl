source [file dirname [info script]]/settings.tcl

# DESIGN
read_libraries
read_verilog $::env(RESET_TIMING_NETLIST)
link_design $top
read_sdc $::env(RESET_TIMING_SDC)

# A routed netlist comes with the parasitics of both corners and a built clock tree.
set parasitics $::env(RESET_TIMING_SPEF)
if {$parasitics ne ""} {
    read_corners $parasitics
    set_propagated_clock [all_clocks]
}

# CLEAR ARCS
# The modem reset is asserted by the synchronizer's last stage at an mclk edge, and every flop that
# it clears changes its output through the clear arc, which sign-off's timing leaves out. With the
# arcs on, those paths run from the last stage through the cleared flops to the SRAM inputs.
set clear_arcs $::env(RESET_TIMING_CLEAR_ARCS)
set sta_preset_clear_arcs_enabled $clear_arcs
if {[sta::preset_clr_arcs_enabled] != $clear_arcs} {
    puts "RESET TIMING FAIL: the clear arcs could not be set to $clear_arcs"
    exit 1
}

# ENDS
set last_stage [get_cells {u_modem_reset.clocked.stage4*}]
if {[llength $last_stage] != 1} {
    puts "RESET TIMING FAIL: [llength $last_stage] cells match the synchronizer's last stage"
    exit 1
}
set macros [get_cells -filter "ref_name =~ RM_IHPSG13_*" *]
set sram_inputs [get_pins -of_objects $macros -filter "direction == input"]
set memory_enables [get_pins -of_objects $macros -filter "direction == input && name =~ *_MEN && name !~ *BIST*"]
set other_inputs {}
foreach pin $sram_inputs {
    if {[lsearch -exact $memory_enables $pin] < 0} {
        lappend other_inputs $pin
    }
}
puts "from [get_full_name $last_stage] to [llength $sram_inputs] input pins of [llength $macros] SRAMs,\
    [llength $memory_enables] of them memory enables, clear arcs $clear_arcs, part $::env(RESET_TIMING_PART)"

proc worst {paths} {
    return [list [get_property [lindex $paths 0] slack] [get_full_name [get_property [lindex $paths 0] endpoint]]]
}

set failed 0
if {$::env(RESET_TIMING_PART) eq "gating"} {
    # MEMORY ENABLES
    # Without the clear arcs the last stage reaches the SRAMs only as data, through the gates of
    # the memory enables, and each port must be off at the edge after the one at which it falls.
    set reached 0
    foreach pin $memory_enables {
        if {[llength [find_timing_paths -from $last_stage -to $pin -path_delay max]] > 0} {
            incr reached
        } else {
            puts "memory enable [get_full_name $pin] is not gated by [get_full_name $last_stage]"
        }
    }
    puts "memory enables gated by the last stage: $reached of [llength $memory_enables]"
    if {$clear_arcs || $reached == 0 || $reached != [llength $memory_enables]} {
        set failed 1
    }
    foreach pin $other_inputs {
        if {[llength [find_timing_paths -from $last_stage -to $pin -path_delay max]] > 0} {
            puts "[get_full_name $pin] is reached from the last stage as data"
            set failed 1
        }
    }
    foreach corner {slow fast} {
        set paths [find_timing_paths -from $last_stage -to $memory_enables -path_delay max -corner $corner]
        if {[llength $paths] == 0} {
            set failed 1
            continue
        }
        lassign [worst $paths] slack endpoint
        puts [format "memory enable setup %s: worst slack %.3f ns at %s" $corner $slack $endpoint]
        if {$slack < 0} {
            set failed 1
        }
    }
} else {
    # HOLD THROUGH THE CLEAR ARCS
    # The cleared flops' outputs must not reach an SRAM input within the hold time of the edge at
    # which the last stage fell. Their setup at the next edge needs no check, since every port is
    # off at that edge.
    foreach corner {slow fast} {
        set paths [find_timing_paths -from $last_stage -to $other_inputs -path_delay min -corner $corner]
        if {[llength $paths] == 0} {
            puts "hold $corner: no path through the clear arcs"
            set failed 1
            continue
        }
        lassign [worst $paths] slack endpoint
        puts [format "hold %s: worst slack %.3f ns at %s" $corner $slack $endpoint]
        set paths [find_timing_paths -from $last_stage -to $memory_enables -path_delay min -corner $corner]
        lassign [worst $paths] enable_slack enable_endpoint
        puts [format "hold %s, memory enables: worst slack %.3f ns at %s" $corner $enable_slack $enable_endpoint]
        if {$slack < 0 || $enable_slack < 0} {
            set failed 1
        }
        report_checks -from $last_stage -to $sram_inputs -path_delay min -corner $corner -digits 3 -fields {slew cap fanout}
    }
}

if {$failed} {
    puts "RESET TIMING FAIL: a negative slack, a missing path or an ungated memory enable"
    exit 1
}
puts "RESET TIMING PASS ($::env(RESET_TIMING_PART)): the last stage's paths into the SRAMs meet their checks at both corners"
exit 0
