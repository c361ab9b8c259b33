set stage_input $::env(FLOW_BUILD)/5_global_place.odb
source [file dirname [info script]]/load.tcl

# TIMING REPAIR
estimate_parasitics -placement
repair_design -max_wire_length 600
repair_timing -setup -repair_tns 100
report_worst_slack -max
report_tns

write_db $build/6_repair.odb.tmp
file rename -force $build/6_repair.odb.tmp $build/6_repair.odb
