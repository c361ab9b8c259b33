set stage_input $::env(FLOW_BUILD)/9_groute.odb
set clock_tree_built 1
source [file dirname [info script]]/corners.tcl
set reports $build/reports

# FILL
# Decap cells break Metal1 spacing on this kit, so only plain fill is used.
# Placed before routing, the fill cells route clean.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect

# DETAILED ROUTE
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
detailed_route -bottom_routing_layer Metal2 -top_routing_layer TopMetal1 \
    -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $reports/antenna_route.txt

write_db $build/10_route.odb.tmp
file rename -force $build/10_route.odb.tmp $build/10_route.odb
