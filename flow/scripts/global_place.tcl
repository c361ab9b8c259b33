set stage_input $::env(FLOW_BUILD)/4_pdn.odb
source [file dirname [info script]]/load.tcl

# REGIONS
source [file dirname [info script]]/regions.tcl

# GLOBAL PLACEMENT
# The placer's own regions count the whole block's fixed area against each
# region and diverge here, and a second placement pass from legal sides
# carried a third of the moved cells back over the banks. So the block is
# placed once, every cell that lies on the wrong side of rows B and C is
# moved to the nearest point of its own side, and the legalizer spreads
# them from there.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
global_placement -density 0.55 -timing_driven -routability_driven -pad_left 1 -pad_right 1

proc inside {box x y} {
    lassign $box a b c d
    return [expr {$x >= $a && $x < $c && $y >= $b && $y < $d}]
}

proc move_to_side {inst boxes} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    foreach region_box $boxes {
        if {[inside $region_box $x $y]} { return 0 }
        lassign $region_box a b c d
        set nx [expr {min(max($x, $a), $c - 1)}]
        set ny [expr {min(max($y, $b), $d - 1)}]
        set distance [expr {abs($nx - $x) + abs($ny - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best [list $nx $ny]
            set best_distance $distance
        }
    }
    lassign $best nx ny
    $inst setLocation [expr {$nx - [$box getDX] / 2}] [expr {$ny - [$box getDY] / 2}]
    return 1
}

assign_sides $block
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $side_of $name]} continue
    incr moved [move_to_side $inst [dict get $region_boxes [dict get $side_of $name]]]
}
puts "cells moved to their side of rows B and C: $moved"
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
