source [file dirname [info script]]/settings.tcl
load_stage 4_scan

# SUPPLY NETS
# The SRAMs' array supply VDDARRAY! shares the core supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails under the rows, joined straight to TopMetal1 straps, which are the block's
# supply pins. TopMetal2 is left to the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.20 -pitch 50.16 -offset 10.0 -spacing 22.88
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM GRID
# Metal5 straps across each SRAM pick up its Metal4 supply pins (VDD!, VDDARRAY!, VSS!) and
# reach the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells $macro_masters -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.00 -pitch 20.16 -offset 5.0 -spacing 8.08
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

check_supplies

save_stage 5_pdn
