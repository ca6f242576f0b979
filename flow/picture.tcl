source [file dirname [info script]]/settings.tcl

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macro_masters {
    read_lef $sram_dir/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# Cells, macros and pins only: signal and supply wires, and the filler cells of a routed
# layout, would hide the placement.
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1600}]
save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    -display_option {{Instances/Physical/Fill cell} false} $::env(PICTURE_PNG)
