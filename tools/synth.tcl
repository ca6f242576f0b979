set out $::env(SYNTH_OUT)
set lanes $::env(SYNTH_LANES)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
file mkdir $out
set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# Standard cells first, since the first library sets the units.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $sram/lef/$macro.lef
}

# CELLS NOT TO USE
# Scan flops with a clear only are swapped in after the floorplan. The one flop with a set
# pin, a scan flop, stays usable, so registers that reset to 1 keep their polarity. Delay
# cells are left to hold repair, and clock gates come only from the instances in the RTL.
# The design has no latch or three-state driver. sg13g2_dfrbp_2 stays barred as in the
# kit's flow.
set_dont_use {
    sg13g2_sdfrbp* sg13g2_dlygate* sg13g2_lgcp_1 sg13g2_dlh* sg13g2_dll*
    sg13g2_ebufn* sg13g2_einvn* sg13g2_sighold sg13g2_antennanp sg13g2_dfrbp_2
}

# REGISTERS
# Every register of the RTL keeps its name and the value it stores, so that the sign-off RTL
# check and equivalence can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# A build for cell counts keeps every module of the RTL.
if {$::env(SYNTH_HIERARCHY) eq "1"} {
    set_keep_hierarchy -all
}

# SOURCES
set include_dirs {}
set sources {}
set list [open $::env(SYNTH_FILES)]
foreach line [split [read $list] "\n"] {
    regsub {(//|#).*$} $line {} line
    foreach word $line {
        if {[regexp {^\+incdir\+(.+)$} $word -> dirs]} {
            foreach dir [split [string trimright $dirs +] +] {
                lappend include_dirs $dir
            }
        } elseif {[string index $word 0] in {- +}} {
            error "file list option $word is not handled"
        } else {
            lappend sources $word
        }
    }
}
close $list
set read_options [list -top fyne_eq -parameter LANES=$lanes]
foreach dir $include_dirs {
    lappend read_options -include $dir
}
read_rtl {*}$read_options {*}$sources
set_reset_inputs {mrst_n hresetn}
link_design

# Clock gates that are always enabled in functional mode still serve scan shift.
set clock_gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]
puts "clock gates kept: [llength $clock_gates]"
set_dont_touch $clock_gates

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# BUILD
synthesize -stages $out/stages
write_netlist $out/fyne_eq.v
write_register_record $out/registers.tsv

# REPORTS
report_results > $out/results.rpt
report_cell_usage > $out/cell_usage.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 > $out/paths.rpt
report_wns > $out/wns.rpt
report_tns > $out/tns.rpt
