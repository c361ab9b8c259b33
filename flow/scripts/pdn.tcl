set stage_input $::env(FLOW_BUILD)/3_scan.odb
source [file dirname [info script]]/load.tcl

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# TopMetal1 stripes run north-south every 100 um, so that more than 90% of
# its tracks stay free for the crossbar buses over the bank rows. Metal5
# stays out of the cell area, where its stripes would block the rails'
# via stacks up to TopMetal1 for the other net.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 100.0 -offset 30.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM GRID
# The SRAM supplies (VDD!, VDDARRAY!, VSS!) stand upright on Metal4. Metal5
# stripes every 25 um cross them, close enough that one lands on the short
# VDD! pins within 38 um of the pin edge in either orientation.
define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_1024x64_c2_bm_bist -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 3.0 -pitch 25.0 -offset 6.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# SUPPLY CHECKS
# Cells are not placed yet, so the grid is checked without them.
require_supplies $block -floorplanning

write_db $build/4_pdn.odb.tmp
file rename -force $build/4_pdn.odb.tmp $build/4_pdn.odb
