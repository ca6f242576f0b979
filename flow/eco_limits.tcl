source [file dirname [info script]]/settings.tcl
load_stage 12_eco
set_dont_use $dont_use_cells
unset_dont_use $hold_cells
set ::clock_tree_built 1
read_constraints
read_corners $flow_dir/12_eco

# LIMIT ROUND
# Runs only where the stage-12 repair round left a net over a limit on extracted wires: a hold buffer
# that the round put before an SRAM input can drive it with too slow a slew. The nets over a limit
# are repaired on the extracted wires, hold is repaired again with its margin, and the touched nets
# are routed again. Any miss that is then left stops the stage.
proc count_misses {} {
    global hold_margin
    set ends [llength [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
    incr ends [llength [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max [expr {$hold_margin - 1e-4}]]]
    with_output_to_variable limits {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    puts -nonewline $limits
    set nets [llength [regexp -all -inline -line {\(VIOLATED\)} $limits]]
    return [list $ends $nets]
}

# Hold slack at the fast corner of every SRAM input that logic drives: address, data, enables.
# Clocks, and the BIST, mask and delay pins that tie cells hold, are left out.
proc report_sram_hold {file} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || [string match *_CLK $pin] || $net eq "NULL"} continue
            set tied 0
            foreach driver [$net getITerms] {
                if {[$driver isOutputSignal] && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
                    set tied 1
                }
            }
            if {!$tied} {
                lappend names [$inst getName]/$pin
            }
        }
    }
    set worst Inf
    set rows {}
    foreach path [find_timing_paths -path_delay min -corner fast -to [get_pins $names] \
        -group_path_count 100000 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        lappend rows [list [get_full_name [get_property $path endpoint]] $slack]
        set worst [expr {min($worst, $slack)}]
    }
    set out [open $file w]
    foreach row [lsort -real -index 1 $rows] {
        puts $out [format "%-44s %8.3f" {*}$row]
    }
    close $out
    puts [format "eco: %d SRAM inputs driven by logic, worst fast-corner hold %.3f ns" [llength $rows] $worst]
    if {[llength $rows] != [llength $names]} {
        error "[expr {[llength $names] - [llength $rows]}] SRAM inputs driven by logic are not timed for hold"
    }
    return $worst
}

lassign [count_misses] ends nets
puts "eco limits: $ends ends failing or inside the hold margin, $nets limit violations before the limit round"
remove_fillers
global_route -start_incremental
repair_design
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -end_incremental
detailed_route -output_drc $flow_dir/12_eco_limits.drc -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
filler_placement $filler_cells
check_placement
check_supplies
check_antennas -report_file $flow_dir/12_eco_limits.antenna
check_constraints

save_stage 12_eco
write_def $flow_dir/final.def
write_verilog -remove_cells $filler_cells $flow_dir/final.v

extract_corners $flow_dir/12_eco
lassign [count_misses] ends nets
puts "eco limits: $ends ends failing or inside the hold margin, $nets limit violations after the limit round"
if {$ends || $nets} {
    error "the limit round left $ends ends and $nets nets over a limit"
}
report_sram_hold $flow_dir/12_eco.sram_hold
report_stage 12_eco
report_macro_clocks $flow_dir/12_eco.macros
