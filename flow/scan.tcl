source [file dirname [info script]]/settings.tcl
load_stage 3_pins

set db [ord::get_db]
set block [ord::get_db_block]

# SCAN ENABLE
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

# FLOP SWAP
# Each flop becomes its scan twin under the same name and nets, with its scan enable wired.
# The scan data pins are left open until the chains are stitched after placement.
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $scan_twins $master]} continue
    set name [$inst getName]
    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master]] "${name}__scan"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            [$twin findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    [$twin findITerm SCE] connect $scan_enable
    odb::dbInst_destroy $inst
    $twin rename $name
    incr swapped
}
puts "scan flops swapped in: $swapped"

# Flops that synthesis already took as scan cells (those with a set pin) get the scan enable too.
foreach inst [$block getInsts] {
    set enable [$inst findITerm SCE]
    if {[$inst findITerm SCD] ne "NULL" && [$enable getNet] ne $scan_enable} {
        $enable disconnect
        $enable connect $scan_enable
    }
}

# CHECK
foreach inst [$block getInsts] {
    if {[dict exists $scan_twins [[$inst getMaster] getName]]} {
        error "[$inst getName] is still a plain flop"
    }
}

save_stage 4_scan
