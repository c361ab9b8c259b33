set stage_input $::env(FLOW_BUILD)/4_pdn.odb
source [file dirname [info script]]/load.tcl

# GLOBAL PLACEMENT
# The placer's own regions and a snap of every unit to one side of rows B
# and C were both tried. Held to sides, the engines spread along the bands
# and the global route on TopMetal1's legal pitch overflowed by 25,213; left
# free, the per-band request copies and return merges keep each band's
# traffic in its band and the global route is clear (runs: crossing trials).
# The legalizer may move a cell up to 2 mm, so that a cell left over a bank
# reaches a row.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
global_placement -density 0.55 -timing_driven -routability_driven -pad_left 1 -pad_right 1
detailed_placement -max_displacement {2000 200}

# SCAN CHAINS
source [file dirname [info script]]/scan_stitch.tcl

# PORT BUFFERS
# Every switching port gets its own buffer, the new scan ports included.
buffer_ports -inputs -outputs

# CHECKS
require_constrained $build/reports/check_setup_global_place.txt
# Cells are not legal yet, so the grid is checked without them.
require_supplies $block -floorplanning

write_db $build/5_global_place.odb.tmp
file rename -force $build/5_global_place.odb.tmp $build/5_global_place.odb
