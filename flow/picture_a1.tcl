source [file dirname [info script]]/settings.tcl

if {![gui::enabled]} {
    error "run this script with openroad -gui"
}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macro_masters {
    read_lef $sram_dir/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# ECO NETS AND CELLS
# The nets that the ECO routed again, the spare cells on them, and the A0 cells that they reach.
# Tie nets stay inside their spare group and are left plain.
set file [open $::env(PICTURE_NETS)]
set names [split [string trim [read $file]] "\n"]
close $file
if {[llength $names] == 0} {
    error "no ECO net in $::env(PICTURE_NETS)"
}

set x0 Inf
set y0 Inf
set x1 -Inf
set y1 -Inf
set spares {}
set functional {}
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "ECO net $name is not in the DEF"
    }
    if {[regexp {^spare_\d+_(low|high)$} $name]} continue
    gui::highlight_net $name 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set inst_name [$inst getName]
        if {[string match spare_* $inst_name]} {
            # a spare flop whose scan input hangs on a decision net was there in A0 already
            if {[$iterm isOutputSignal]} {
                dict set spares $inst_name 1
            }
        } else {
            dict set functional $inst_name 1
        }
        set box [$inst getBBox]
        set x0 [expr {min($x0, [$box xMin] / double($units))}]
        set y0 [expr {min($y0, [$box yMin] / double($units))}]
        set x1 [expr {max($x1, [$box xMax] / double($units))}]
        set y1 [expr {max($y1, [$box yMax] / double($units))}]
    }
}
foreach name [dict keys $spares] {
    gui::highlight_inst $name 4
}
foreach name [dict keys $functional] {
    gui::highlight_inst $name 3
}

# IMAGE FRAME
# The cells on the ECO nets with a margin, widened to the picture's 2:1 shape.
set margin 25
set width_um [expr {max($x1 - $x0, 2 * ($y1 - $y0)) + 2 * $margin}]
set height_um [expr {$width_um / 2}]
set center_x [expr {($x0 + $x1) / 2}]
set center_y [expr {($y0 + $y1) / 2}]
set frame [list [expr {$center_x - $width_um / 2}] [expr {$center_y - $height_um / 2}] \
    [expr {$center_x + $width_um / 2}] [expr {$center_y + $height_um / 2}]]
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 900}]

# IMAGE
# Cells and the highlighted nets only: the other wires would hide them.
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible false
gui::set_display_controls "Blockages/*" visible false
save_image -area $frame -width $width $::env(PICTURE_PNG)
puts "picture of [llength $names] ECO nets, [dict size $spares] spare cells and [dict size $functional] A0 cells,\
    [format %.1f $width_um] x [format %.1f $height_um] um from ([format %.1f [lindex $frame 0]], [format %.1f [lindex $frame 1]])"
