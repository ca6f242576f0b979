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
set memory_stage [get_cells {u_modem_reset.clocked.memory_stage*}]
if {[llength $last_stage] != 1 || [llength $memory_stage] != 1} {
    puts "RESET TIMING FAIL: [llength $last_stage] cells match the synchronizer's last stage and\
        [llength $memory_stage] its memory-enable copy"
    exit 1
}
set macros [get_cells -filter "ref_name =~ RM_IHPSG13_*" *]
set sram_inputs [get_pins -of_objects $macros -filter "direction == input"]
set memory_enables [get_pins -of_objects $macros -filter "direction == input && name =~ *_MEN && name !~ *BIST*"]
puts "from [get_full_name $last_stage] to [llength $sram_inputs] input pins of [llength $macros] SRAMs,\
    [llength $memory_enables] of them memory enables, clear arcs $clear_arcs"

# HOLD THROUGH THE CLEAR ARCS
# The cleared flops' outputs must not reach an SRAM input within the hold time of the edge at which
# stage4 fell. Their setup at the next edge needs no check: the memory-enable copy fell at the same
# edge and holds every port off.
set failed 0
foreach corner {slow fast} {
    set paths [find_timing_paths -from $last_stage -to $sram_inputs -path_delay min -corner $corner]
    if {[llength $paths] == 0} {
        puts "hold $corner: no path through the clear arcs"
        set failed 1
        continue
    }
    set slack [get_property [lindex $paths 0] slack]
    puts [format "hold %s: worst slack %.3f ns at %s" $corner $slack [get_full_name [get_property [lindex $paths 0] endpoint]]]
    if {$slack < 0} {
        set failed 1
    }
    report_checks -from $last_stage -to $sram_inputs -path_delay min -corner $corner -digits 3 -fields {slew cap fanout}
}

# MEMORY ENABLES
# Every memory enable must be reached from the copy, and that path must meet setup.
set reached 0
foreach pin $memory_enables {
    if {[llength [find_timing_paths -from $memory_stage -to $pin -path_delay max]] > 0} {
        incr reached
    } else {
        puts "memory enable [get_full_name $pin] is not reached from [get_full_name $memory_stage]"
    }
}
puts "memory enables reached from the copy: $reached of [llength $memory_enables]"
if {$reached == 0 || $reached != [llength $memory_enables]} {
    set failed 1
}
foreach corner {slow fast} {
    set paths [find_timing_paths -from $memory_stage -to $memory_enables -path_delay max -corner $corner]
    if {[llength $paths] == 0} {
        set failed 1
        continue
    }
    set slack [get_property [lindex $paths 0] slack]
    puts [format "memory enable setup %s: worst slack %.3f ns" $corner $slack]
    if {$slack < 0} {
        set failed 1
    }
}

if {$failed} {
    puts "RESET TIMING FAIL: a negative slack, a missing path or an ungated memory enable"
    exit 1
}
puts "RESET TIMING PASS: hold met through the clear arcs into every SRAM input, and every memory enable gated at the edge"
exit 0
