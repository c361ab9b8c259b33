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

# SRAM GRIDS
# The SRAM supplies (VDD!, VDDARRAY!, VSS!) stand upright on Metal4, so
# every Metal5 stripe crosses all of them. VDD must land on the short VDD!
# pins, which reach 38.8 um from the pin edge. One grid for each orientation
# puts that stripe 30 um from the pin edge (27.5 um in MX), so that the
# Metal5 tracks next to the signal pins stay free for the wires that turn
# along the pin edge. Stripes every 100 um for each net leave most Metal5
# tracks over the banks free.
define_pdn_grid -name sram_r0 -macro -cells RM_IHPSG13_1P_1024x64_c2_bm_bist -orient {R0} -grid_over_boundary
add_pdn_stripe -grid sram_r0 -layer Metal5 -width 3.0 -pitch 100.0 -offset 30.0
add_pdn_connect -grid sram_r0 -layers {Metal4 Metal5}
add_pdn_connect -grid sram_r0 -layers {Metal5 TopMetal1}

define_pdn_grid -name sram_mx -macro -cells RM_IHPSG13_1P_1024x64_c2_bm_bist -orient {MX} -grid_over_boundary
add_pdn_stripe -grid sram_mx -layer Metal5 -width 3.0 -pitch 100.0 -offset 6.0
add_pdn_connect -grid sram_mx -layers {Metal4 Metal5}
add_pdn_connect -grid sram_mx -layers {Metal5 TopMetal1}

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
# {west, east, bottom, top} banks of each channel
foreach {west east bottom top} {5 6 6 9 12 13 12 12} {
    lappend channel_obstructions [odb::dbObstruction_create $block [$tech findLayer TopMetal1] \
        [$bank_box($west) xMax] [$bank_box($bottom) yMin] [$bank_box($east) xMin] [$bank_box($top) yMax]]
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
