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
set core_utilization 0.559 ;# the lowest that keeps the die within the specification's area goal
set core_aspect 2.0 ;# width over height
# Frozen cores, width and height in um, by the number of tap banks. The three-lane build is
# sized from its netlist at every run.
set frozen_cores {4 {2244.00 1122.66}}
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
set synchronizer_first_stage {*stage[13]*} ;# stage3 of the modem reset samples stage2, which falls at any time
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
set fence_inset 50.0 ;# centre fence from a tap bank's short-edge halo, room left to the lanes
set fll_fence_west 150.0 ;# the FLL fence reaches this far west of the lower east bank's halo, the centre fence's east edge with it
set fence_south_strip 150.0 ;# south-middle under the centre fence, for the boundary registers
set port_buffer sg13g2_buf_2
set asynchronous_inputs {mrst_n hresetn}
# Delay cells are for hold repair after the clock tree, clock gates come only from the RTL,
# and the design has no latch or three-state driver.
set dont_use_cells {
    sg13g2_dlygate* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dlh* sg13g2_dll*
    sg13g2_ebufn* sg13g2_einvn* sg13g2_sighold sg13g2_antennanp sg13g2_dfrbp_2
}

# CLOCK TREE
# Eight sinks a leaf at most, as the kit's fanout limit holds on clock nets too.
set cts_cluster_size 8
set cts_root_buffer sg13g2_buf_16
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_max_skew 0.25

# TIMING REPAIR
# Hold is kept 0.1 ns clear, which the SRAM data and address inputs need at sign-off.
set hold_cells {sg13g2_dlygate*}
set setup_margin 0.05
set hold_margin 0.10

# ROUTING
# Share of each layer's tracks kept from global routing: Metal2 carries the cell pins and the
# rails' vias, Metal3 the pin escapes.
set route_adjustments {Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15}
set antenna_cell sg13g2_antennanp
set antenna_margin 30
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Timing views of both corners, the slow one first. The typical corner serves the hand-off views.
set cell_libraries {
    slow sg13g2_stdcell_slow_1p08V_125C.lib
    typ sg13g2_stdcell_typ_1p20V_25C.lib
    fast sg13g2_stdcell_fast_1p32V_m40C.lib
}
set sram_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}

proc read_libraries {{corners {slow fast}}} {
    global platform sram_dir macro_masters cell_libraries sram_corners
    define_corners {*}$corners
    foreach corner $corners {
        read_liberty -corner $corner $platform/lib/[dict get $cell_libraries $corner]
        foreach macro $macro_masters {
            read_liberty -corner $corner $sram_dir/lib/${macro}_[dict get $sram_corners $corner].lib
        }
    }
}

# Parasitics of the routed layout, one file for each corner: sign-off scales the capacitance of
# the kit's extraction rules by 1.12 at the slow corner and 0.88 at the fast one.
set rc_rules $platform/IHP_rcx_patterns.rules
set rc_scales {slow 1.12 fast 0.88}

proc extract_corners {stem} {
    global rc_rules rc_scales
    extract_parasitics -ext_model_file $rc_rules
    write_spef $stem.spef
    set file [open $stem.spef]
    set text [read $file]
    close $file
    foreach {corner scale} $rc_scales {
        set file [open ${stem}_$corner.spef w]
        puts -nonewline $file [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
        close $file
    }
    read_corners $stem
}

proc read_corners {stem} {
    global rc_scales
    foreach {corner scale} $rc_scales {
        read_spef -corner $corner ${stem}_$corner.spef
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
    with_output_to_variable messages {
        read_sdc $constraints
        read_sdc flow/reset_budget.sdc
    }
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
# Scan data pins that are still open before stitching are the only endpoints allowed untimed. An
# input that the logic never reads (htrans[0]) is listed once its delay counts from a register
# of the tree, and has nothing to time.
proc check_constraints {} {
    global asynchronous_inputs
    with_output_to_variable messages {
        check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
    }
    set block [ord::get_db_block]
    set untimed {}
    set other {}
    foreach line [split $messages "\n"] {
        if {[regexp {^\s+(\S+)\s*$} $line -> name]} {
            set port [$block findBTerm $name]
            if {[string match */SCD $name]} {
                lappend untimed $name
            } elseif {$port ne "NULL" && [$port getIoType] eq "INPUT" && [llength [[$port getNet] getITerms]] == 0} {
                continue
            } else {
                lappend other $name
            }
        } elseif {[string trim $line] ne "" && ![regexp {unconstrained endpoints?\.} $line]} {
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
    report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 3 > $flow_dir/$stage.hold
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/$stage.drv
    report_design_area
}

# Worst slack, total negative slack and failing endpoints for each clock and corner, setup and hold.
proc report_slack {file} {
    set out [open $file w]
    puts $out [format "%-6s %-6s %10s %12s %8s %10s %12s %8s" clock corner setup_ns tns_ns failing hold_ns tns_ns failing]
    foreach clock [lsort [sta::all_clocks]] {
        set name [get_name $clock]
        foreach corner {slow fast} {
            set row [list $name $corner]
            foreach side {max min} {
                set worst Inf
                set total 0.0
                set failing 0
                foreach path [find_timing_paths -path_delay $side -to [get_clocks $name] -corner $corner \
                    -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
                    set total [expr {$total + [get_property $path slack]}]
                    incr failing
                }
                foreach path [find_timing_paths -path_delay $side -to [get_clocks $name] -corner $corner -group_path_count 1] {
                    set worst [expr {min($worst, [get_property $path slack])}]
                }
                lappend row $worst $total $failing
            }
            puts $out [format "%-6s %-6s %10.3f %12.3f %8d %10.3f %12.3f %8d" {*}$row]
        }
    }
    close $out
}

# Clock arrival at each SRAM clock pin against the mean of the registers, at each corner.
proc report_macro_clocks {file} {
    set out [open $file w]
    puts $out [format "%-44s %-6s %9s %9s %9s" pin corner early_ns late_ns mean_ns]
    foreach corner {slow fast} {
        set mean [mean_clock_arrival mclk $corner]
        foreach inst [[ord::get_db_block] getInsts] {
            if {![[$inst getMaster] isBlock]} continue
            foreach iterm [$inst getITerms] {
                if {![string match *_CLK [[$iterm getMTerm] getName]]} continue
                set pin [$inst getName]/[[$iterm getMTerm] getName]
                with_output_to_variable text {report_arrival -scene $corner -digits 4 [get_pins $pin]}
                if {[regexp {\(mclk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
                    puts $out [format "%-44s %-6s %9.3f %9.3f %9.3f" $pin $corner $early $late $mean]
                }
            }
        }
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

# Tap bank outlines in database units: the north row west to east, then the lower row.
proc tap_bank_boxes {} {
    global tap_bank_master
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $tap_bank_master} {
            set box [$inst getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    lsort -integer -decreasing -index 1 [lsort -integer -index 0 $boxes]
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
