source [file dirname [info script]]/settings.tcl
set views $::env(VIEW_DIR)
set stage $::env(VIEW_STAGE)
set kind $::env(VIEW_KIND)

# ABSTRACT AND NETLIST
if {$kind eq "abstract"} {
    read_libraries slow
    read_db $flow_dir/$stage.odb
    write_abstract_lef $views/$top.lef
    write_verilog -remove_cells $filler_cells $views/$top.v

# CONSTRAINTS OF A MODE
# Written as the timer reads them on the final layout, with port budgets counted from the
# tree's mean arrival.
} elseif {$kind eq "sdc"} {
    set mode $::env(VIEW_MODE)
    read_libraries slow
    read_db $flow_dir/$stage.odb
    extract_parasitics -for_timing -ext_model_file $rc_rules
    set ::clock_tree_built 1
    read_sdc constraints/$mode.sdc
    write_sdc $views/${top}_$mode.sdc

# TIMING VIEW AND PARASITICS OF A CORNER
# One corner a session: with several loaded, the fast view takes the slow corner's
# clock-to-output, which would hide hold misses at the chip level.
} else {
    set corner $::env(VIEW_CORNER)
    read_libraries $corner
    read_db $flow_dir/$stage.odb

    # Capacitance as sign-off scales it at this corner, nominal at the typical one.
    extract_parasitics -ext_model_file $rc_rules
    write_spef $views/$top.spef.tmp
    set file [open $views/$top.spef.tmp]
    set text [read $file]
    close $file
    file delete $views/$top.spef.tmp
    set scale [expr {[dict exists $rc_scales $corner] ? [dict get $rc_scales $corner] : 1}]
    set file [open $views/${top}_$corner.spef w]
    puts -nonewline $file [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
    close $file
    read_spef $views/${top}_$corner.spef

    # The model is written without the ports' driving cells, which would count the outside buffer
    # into every arc.
    set ::clock_tree_built 1
    set file [open $constraints]
    set lines [split [read $file] "\n"]
    close $file
    set file [open $views/$top.sdc.tmp w]
    puts $file [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}] "\n"]
    close $file
    read_sdc $views/$top.sdc.tmp
    file delete $views/$top.sdc.tmp
    write_timing_model -corner $corner -library_name ${top}_$corner $views/${top}_$corner.lib
}
