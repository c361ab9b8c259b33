set stage_input $::env(FLOW_BUILD)/7_place.odb
source [file dirname [info script]]/load.tcl
set reports $build/reports

# TIMING AT PLACEMENT
estimate_parasitics -placement
require_constrained $reports/check_setup_place.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 3 > $reports/timing.txt.tmp
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 3 > $reports/timing_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt

set summary [open $reports/timing_summary.txt w]
puts $summary [format "setup WNS %7.3f ns  TNS %9.3f ns" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "hold  WNS %7.3f ns  TNS %9.3f ns" \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    incr cells
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts $summary [format "placed standard cells %d, area %.1f um2" $cells $cell_area]
close $summary

# CONGESTION
# Metal2 and Metal3 are derated most, as they carry the cell pins.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
global_route -congestion_report_file $reports/congestion.rpt -congestion_iterations 5 -allow_congestion -verbose

# SHAPES FOR THE PICTURE
# One line a shape, in um: kind, box and label. Gates lose their module
# names in flat synthesis, so only registers show their unit.
set shapes [open $reports/layout_shapes.txt w]
proc shape_line {handle kind box {label ""}} {
    global dbu
    puts $handle [format "%s %.3f %.3f %.3f %.3f %s" $kind \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] $label]
}
shape_line $shapes die [$block getDieArea]
foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "Metal1"} {
        shape_line $shapes notch [$obstruction getBBox]
    }
}
foreach blockage [$block getBlockages] {
    shape_line $shapes halo [$blockage getBBox]
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isBlock]} {
        regexp {bank\\?\[([0-9]+)\\?\]} $name -> bank
        shape_line $shapes sram [$inst getBBox] "bank$bank/[$inst getOrient]"
    } elseif {[regexp {^u_channel([0-3])} $name -> channel]} {
        shape_line $shapes channel$channel [$inst getBBox]
    } elseif {[string match u_mem_hub* $name]} {
        shape_line $shapes hub [$inst getBBox]
    } elseif {[regexp {^u_(ring|regs)} $name]} {
        shape_line $shapes ring [$inst getBBox]
    } else {
        shape_line $shapes other [$inst getBBox]
    }
}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        shape_line $shapes pin [$bpin getBBox]
    }
}
close $shapes

file rename -force $reports/timing.txt.tmp $reports/timing.txt
