source [file dirname [info script]]/settings.tcl

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macro_masters {
    read_lef $sram_dir/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# Cells, macros and pins only: signal and supply wires would hide the placement.
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} $::env(PICTURE_PNG)
