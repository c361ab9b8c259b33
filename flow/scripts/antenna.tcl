set stage_input $::env(FLOW_BUILD)/10_route.odb
set clock_tree_built 1
source [file dirname [info script]]/corners.tcl
set reports $build/reports

# ANTENNA REPAIR
# Diodes go next to the gates of each net over the ratio, and the router
# then reroutes the nets that changed, with jumpers to upper layers where a
# diode is not enough. Each round starts the router's first passes again,
# so the rounds stop once the check is clean.
set_thread_count 12
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set round 0
while {[check_antennas -report_file $reports/antenna_round$round.txt] > 0 && $round < 2} {
    incr round
    repair_antennas -iterations 5 -ratio_margin 10
    detailed_route -output_drc $reports/antenna_drc$round.rpt -droute_end_iter 20 -verbose 1
}
set violations [check_antennas -report_file $reports/antenna_repair.txt]
puts "antenna repair: $round rounds, $violations nets over the ratio"

write_db $build/11_antenna.odb.tmp

# PARASITICS FOR THE ECO
# Extraction drops the router's patches from the wires in memory, so it runs
# only after the database is written, and the ECO stage reads its SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/11_antenna.spef
file rename -force $build/11_antenna.odb.tmp $build/11_antenna.odb
