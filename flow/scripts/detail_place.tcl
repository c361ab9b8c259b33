set stage_input $::env(FLOW_BUILD)/6_repair.odb
source [file dirname [info script]]/load.tcl

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# SUPPLIES
require_supplies $block {}

write_db $build/7_place.odb.tmp
file rename -force $build/7_place.odb.tmp $build/7_place.odb
