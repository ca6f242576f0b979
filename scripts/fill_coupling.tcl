source [file dirname [info script]]/../flow/settings.tcl
read_libraries
# FILL_STAGE names the routed database (12_eco for A0, a1_eco for A1); FILL_LABEL tells the routed
# parasitics alone from those with the fill's capacitance.
read_db $flow_dir/$::env(FILL_STAGE).odb
set ::clock_tree_built 1
read_constraints

# PARASITICS WITH FILL
# The routed parasitics with the fill's capacitance added (scripts/fill_coupling.py), scaled for
# each corner as sign-off scales them.
set file [open $::env(FILL_SPEF)]
set text [read $file]
close $file
foreach {corner scale} $rc_scales {
    set scaled [file rootname $::env(FILL_SPEF)]_$corner.spef
    set file [open $scaled w]
    puts -nonewline $file [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
    close $file
    read_spef -corner $corner $scaled
}

# Setup at the slow corner and hold at the fast one, for each clock.
foreach {side corner name} {max slow setup min fast hold} {
    foreach clock {mclk hclk} {
        set worst ""
        foreach path [find_timing_paths -path_delay $side -corner $corner -to [get_clocks $clock] -group_path_count 1] {
            if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
                set worst $path
            }
        }
        puts [format "fill coupling: %s: %s %s %.3f ns at %s, %s corner" $::env(FILL_LABEL) $clock $name [get_property $worst slack] \
            [get_full_name [get_property $worst endpoint]] $corner]
    }
}
