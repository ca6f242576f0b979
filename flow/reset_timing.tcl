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
puts "from [get_full_name $last_stage] to [llength $sram_inputs] input pins of [llength $macros] SRAMs, clear arcs $clear_arcs"

# SLACK
set failed 0
foreach {delay corner} {max slow max fast min slow min fast} {
    set paths [find_timing_paths -from $last_stage -to $sram_inputs -path_delay $delay -corner $corner]
    set check [expr {$delay eq "max" ? "setup" : "hold"}]
    if {[llength $paths] == 0} {
        puts "$check $corner: no path"
        set failed 1
        continue
    }
    set slack [get_property [lindex $paths 0] slack]
    set endpoint [get_full_name [get_property [lindex $paths 0] endpoint]]
    puts [format "%s %s: worst slack %.3f ns at %s" $check $corner $slack $endpoint]
    if {$slack < 0} {
        set failed 1
    }
    report_checks -from $last_stage -to $sram_inputs -path_delay $delay -corner $corner -digits 3 \
        -fields {slew cap fanout}
}

if {$failed} {
    puts "RESET TIMING FAIL: a negative slack or a missing path from the reset to the SRAM inputs"
    exit 1
}
puts "RESET TIMING PASS: setup and hold met from the reset's last stage to the SRAM inputs at both corners"
exit 0
