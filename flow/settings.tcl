# KIT
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tap_bank_master RM_IHPSG13_2P_256x32_c2_bm_bist
set pilot_buffer_master RM_IHPSG13_1P_256x32_c2_bm_bist
set macro_masters [list $tap_bank_master $pilot_buffer_master]
set site CoreSite
set row_height 3.78
set site_width 0.48

# RUN
set flow_dir $::env(FLOW_DIR)
set constraints $::env(FLOW_SDC)
set top fyne_eq

# FLOORPLAN
set core_utilization 0.52
set core_aspect 2.0 ;# width over height
set die_margin_x 4.80
set die_margin_y 3.78
set signal_layers Metal2-Metal5
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x 0.48
set track_pitch_y 0.42

# MACROS
set halo_long_edge 3.78 ;# one row
set halo_short_edge 20.0
set edge_rows 3 ;# real rows between an edge macro's halo and the core edge
set lower_bank_share 0.30 ;# bottom of the lower tap banks, as a share of the core height

# PINS
set west_pin_layer Metal3
set south_pin_layer Metal4
set south_group_gap 20.0

# SCAN
set scan_twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set scan_chains {mclk 6 hclk 2} ;# chains in index order: scan_in[0..5] on mclk, [6..7] on hclk
set synchronizer_first_stage {*stage1*}
set serpentine_band 40.0

# SPARES
set spare_reach 80.0
set spare_area_share 0.02
set spare_gates {sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_inv_1 sg13g2_mux2_1}
set spare_flop sg13g2_sdfrbpq_1
set spare_ties {sg13g2_tielo L_LO sg13g2_tiehi L_HI}
set spare_lattice 100.0
set spare_sample 10.0
set spare_fabric_flops 4

# PLACEMENT
set place_density 0.60
set port_buffer sg13g2_buf_2
set asynchronous_inputs {mrst_n hresetn}
# Delay cells are for hold repair after the clock tree, clock gates come only from the RTL,
# and the design has no latch or three-state driver.
set dont_use_cells {
    sg13g2_dlygate* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dlh* sg13g2_dll*
    sg13g2_ebufn* sg13g2_einvn* sg13g2_sighold sg13g2_antennanp sg13g2_dfrbp_2
}

# Timing views of both corners, the slow one first.
proc read_libraries {} {
    global platform sram_dir macro_masters
    define_corners slow fast
    read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
    foreach macro $macro_masters {
        read_liberty -corner slow $sram_dir/lib/${macro}_slow_1p08V_125C.lib
        read_liberty -corner fast $sram_dir/lib/${macro}_fast_1p32V_m55C.lib
    }
}

proc load_stage {stage} {
    global flow_dir
    read_libraries
    read_db $flow_dir/$stage.odb
    read_constraints
}

# The constraints must read without a warning, so that a name that matches nothing stops the run.
proc read_constraints {} {
    global constraints platform
    with_output_to_variable messages {read_sdc $constraints}
    puts -nonewline $messages
    if {[regexp -nocase {warning|error} $messages]} {
        error "constraints $constraints read with warnings"
    }
    source $platform/setRC.tcl
}

proc save_stage {stage} {
    global flow_dir
    write_db $flow_dir/$stage.odb
    write_def $flow_dir/$stage.def
}

# Every endpoint timed, every clock known, and only the asynchronous inputs without an input delay.
# Scan data pins that are still open before stitching are the only endpoints allowed untimed.
proc check_constraints {} {
    global asynchronous_inputs
    with_output_to_variable messages {
        check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
    }
    set untimed {}
    set other {}
    foreach line [split $messages "\n"] {
        if {[regexp {^\s+(\S+)\s*$} $line -> name]} {
            if {[string match */SCD $name]} {
                lappend untimed $name
            } else {
                lappend other $name
            }
        } elseif {[string trim $line] ne "" && ![regexp {unconstrained endpoints} $line]} {
            lappend other $line
        }
    }
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        set scan_data [$inst findITerm SCD]
        if {$scan_data ne "NULL" && [$scan_data getNet] eq "NULL"} {
            incr open
        }
    }
    if {[llength $other] || [llength $untimed] != $open} {
        puts $messages
        error "timing setup is incomplete"
    }

    with_output_to_variable messages {check_setup -verbose -no_input_delay}
    set missing {}
    foreach line [split $messages "\n"] {
        if {[regexp {^\s+(\S+)\s*$} $line -> port]} {
            lappend missing $port
        }
    }
    set missing [lsort $missing]
    if {$missing ne [lsort $asynchronous_inputs]} {
        error "inputs without a delay: $missing"
    }
}

# Every supply pin of every instance on its net, and each supply net in one piece with block pins.
proc check_supplies {} {
    global_connect
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                error "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
            }
        }
    }
    check_power_grid -net VDD
    check_power_grid -net VSS
}

# Setup timing of the stage: WNS and TNS for each clock, the worst paths, and the design rules.
proc report_stage {stage} {
    global flow_dir
    report_slack $flow_dir/$stage.slack
    puts [read [set file [open $flow_dir/$stage.slack]]]
    close $file
    report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $flow_dir/$stage.paths
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/$stage.drv
    report_design_area
}

# Worst setup slack, TNS and failing endpoints for each clock.
proc report_slack {file} {
    set out [open $file w]
    puts $out [format "%-6s %10s %12s %8s" clock wns_ns tns_ns failing]
    foreach clock [lsort [sta::all_clocks]] {
        set name [get_name $clock]
        set worst Inf
        foreach path [find_timing_paths -path_delay max -to [get_clocks $name] -group_path_count 1] {
            set worst [expr {min($worst, [get_property $path slack])}]
        }
        set total 0.0
        set failing 0
        foreach path [find_timing_paths -path_delay max -to [get_clocks $name] -group_path_count 100000 -slack_max 0] {
            set total [expr {$total + [get_property $path slack]}]
            incr failing
        }
        puts $out [format "%-6s %10.3f %12.3f %8d" $name $worst $total $failing]
    }
    close $out
}

# The port that clocks a pin, traced back through clock gates, buffers and inverters.
proc clock_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq ""} break
        set next [$driver findITerm CLK]
        if {$next eq "NULL"} {
            set next [$driver findITerm A]
        }
        if {$next eq "NULL"} break
        set net [$next getNet]
    }
    return ""
}

# Scan flops of the design, spares included.
proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst findITerm SCD] ne "NULL"} {
            lappend flops $inst
        }
    }
    return $flops
}
