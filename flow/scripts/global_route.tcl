set stage_input $::env(FLOW_BUILD)/8_cts.odb
set clock_tree_built 1
source [file dirname [info script]]/corners.tcl
set reports $build/reports

# LAYERS
# TopMetal2 belongs to the chip and carries nothing of the block. Metal2 and
# Metal3 carry the cell pins and are derated most. TopMetal1 is the only
# upright layer over the bank rows, where the crossbar crosses them, so it
# keeps its full capacity.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_global_routing_layer_adjustment TopMetal1 0.0

# GLOBAL ROUTE
# The route is kept when it overflows, so that the congestion can be looked
# at, and the stage then stops.
global_route -congestion_report_file $reports/congestion_groute.rpt -congestion_iterations 20 -allow_congestion -verbose
set handle [open $reports/congestion_groute.rpt]
set overflows [regexp -all -line {^violation type} [read $handle]]
close $handle
if {$overflows > 0} {
    write_db $build/9_groute_congested.odb
    error "global route leaves $overflows congested cells, listed in $reports/congestion_groute.rpt"
}

# ANTENNAS
# Each round of antenna repair reruns the router's first passes, so the
# ratio margin is set once, wide enough for the rerouted nets.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
detailed_placement
check_placement -verbose
global_connect
check_antennas -report_file $reports/antenna_groute.txt

# TIMING AT GLOBAL ROUTE
estimate_parasitics -global_routing
set summary [open $reports/timing_groute.txt w]
puts $summary [corner_summary]
close $summary
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 3 > $reports/timing_groute_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 > $reports/timing_groute_hold.txt
set clock_report $reports/clock_groute.txt
source [file dirname [info script]]/clock_report.tcl

write_db $build/9_groute.odb.tmp
file rename -force $build/9_groute.odb.tmp $build/9_groute.odb
