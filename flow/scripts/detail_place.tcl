set stage_input $::env(FLOW_BUILD)/6_repair.odb
source [file dirname [info script]]/load.tcl

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring

# Legalization moves cells by up to a few hundred microns where the bands are
# full, so the paths that it breaks are repaired by sizing and legalized again.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -sequence "sizeup,swap"
detailed_placement
check_placement -verbose
report_worst_slack -max
report_tns

# SUPPLIES
require_supplies $block {}

write_db $build/7_place.odb.tmp
file rename -force $build/7_place.odb.tmp $build/7_place.odb
