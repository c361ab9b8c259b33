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
# TopMetal1 stripes run north-south, VSS and VDD every 100 um, so that most
# of its tracks stay free for the crossbar buses over the bank rows. Metal5
# stays out of the cell area, where its stripes would block the rails' via
# stacks up to TopMetal1 for the other net.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 100.0 -offset 30.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM GRID
# The SRAM supplies (VDD!, VDDARRAY!, VSS!) stand upright on Metal4, so
# every Metal5 stripe crosses all of them. VDD every 100 um from 6 um lands
# on the short VDD! pins, which reach 38 um from the pin edge, at 6 um in R0
# and at 306 um in MX, and leaves most Metal5 tracks over the banks free.
define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_1024x64_c2_bm_bist -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 3.0 -pitch 100.0 -offset 6.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# CHANNELS
# The routing channels between banks 5 and 6 (rows B and C) and between
# banks 12 and 13 (row D) hold no rows. pdngen cuts its stripes at
# obstructions, so a TopMetal1 obstruction is held over each channel while
# the grid is built, and removed after, to leave the channel's TopMetal1 to
# the buses.
foreach inst [$block getInsts] {
    if {[regexp {bank\\?\[([0-9]+)\\?\]} [$inst getName] -> bank]} {
        set bank_box($bank) [$inst getBBox]
    }
}
set channel_obstructions {}
foreach {west east top} {5 6 9 12 13 12} {
    lappend channel_obstructions [odb::dbObstruction_create $block [$tech findLayer TopMetal1] \
        [$bank_box($west) xMax] [$bank_box($west) yMin] [$bank_box($east) xMin] [$bank_box($top) yMax]]
}

pdngen

foreach obstruction $channel_obstructions {
    odb::dbObstruction_destroy $obstruction
}

# SUPPLY CHECKS
# Cells are not placed yet, so the grid is checked without them.
require_supplies $block -floorplanning

write_db $build/4_pdn.odb.tmp
file rename -force $build/4_pdn.odb.tmp $build/4_pdn.odb
