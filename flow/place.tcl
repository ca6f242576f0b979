source [file dirname [info script]]/settings.tcl
load_stage 5_pdn
set_dont_use $dont_use_cells

# PORT BUFFERS
# Every switching port meets a buffer of its own. The scan ports get theirs when the chains are stitched.
buffer_ports -buffer_cell $port_buffer

# UNIT FENCES
# With four tap banks the lower east bank splits the east side, and unguided placement put the
# carrier loop on both sides of it, so its paths crossed the bank. For global placement alone, the
# datapath and carrier loop are fenced into the centre column and the FLL between the pilot
# buffers and the lower east bank. The lanes stay outside every fence and find their tap banks,
# and the AHB slave finds the south-west by itself: fenced there, its crossings to the rest of the
# block crowded the fence's east edge. The fences are removed before repair and legalization.
set block [ord::get_db_block]
set fences {}
if {[llength [tap_bank_boxes]] == 4} {
    lassign [tap_bank_boxes] north_west north_east lower_west lower_east
    set units [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set halo_x [expr {round(($halo_short_edge + $fence_inset) * $units)}]
    set fll_west [expr {round($fll_fence_west * $units)}]
    set halo_y [expr {round($halo_long_edge * $units)}]
    set pilot_top 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $pilot_buffer_master} {
            set pilot_top [expr {max($pilot_top, [[$inst getBBox] yMax])}]
        }
    }
    set boxes [dict create \
        centre [list [expr {[lindex $north_west 2] + $halo_x}] [expr {[$core yMin] + round($fence_south_strip * $units)}] \
            [expr {[lindex $north_east 0] - $halo_x - $fll_west}] [expr {[lindex $north_west 1] - $halo_y}]] \
        fll [list [expr {[lindex $lower_east 0] - round($halo_short_edge * $units) - $fll_west}] [expr {$pilot_top + $halo_y}] \
            [$core xMax] [expr {[lindex $lower_east 1] - $halo_y}]]]
    dict for {name box} $boxes {
        set region [odb::dbRegion_create $block $name]
        $region setRegionType EXCLUSIVE
        odb::dbBox_create $region {*}$box
        dict set fences $name [odb::dbGroup_create $region $name]
        puts [format "fence %-6s %9.2f %9.2f %9.2f %9.2f" $name {*}[lmap value $box {expr {$value / double($units)}}]]
    }
    set python [expr {[info exists ::env(PYTHON)] ? $::env(PYTHON) : "python3"}]
    set listing [exec $python [file dirname [info script]]/picture_groups.py --regions $flow_dir/5_pdn.def]
    foreach line [split $listing "\n"] {
        if {![regexp {^(\S+) (\S+)$} $line -> name cell]} {
            error "unreadable region line: $line"
        }
        if {[dict exists $fences $name]} {
            [dict get $fences $name] addInst [$block findInst $cell]
        }
    }
    dict for {name group} $fences {
        puts "fence $name: [llength [$group getInsts]] cells"
    }
}

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density
dict for {name group} $fences {
    set region [$group getRegion]
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
}

# REPAIR
# Buffer trees for the scan enable and the test mode as well, which sit under case analysis.
estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup

# DETAILED PLACEMENT
detailed_placement
check_placement
check_supplies
check_constraints

estimate_parasitics -placement
report_stage 6_place
save_stage 6_place
