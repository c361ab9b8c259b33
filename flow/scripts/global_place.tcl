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
# MOUTHS
# Every net between the bands turns east or west where a channel opens into
# a band, on that band's Metal3 and Metal5. Cells at the placed density of
# about 60% took most of those tracks (runs: crossings), so the band at each
# mouth, 150 um beyond the channel on both sides, is held to 30% during
# global placement only. Repair buffers the long nets there later, and with
# the blockages kept the legalizer could not fit 393 cells under the limit.
proc bank_edge {bank edge} {
    return [lindex [dict get $::bank_boxes $bank] [lsearch {x0 y0 x1 y1} $edge]]
}
set reach [expr {round(150.0 * $dbu)}]
set bc_west [bank_edge 5 x1]
set bc_east [bank_edge 6 x0]
set d_west [bank_edge 12 x1]
set d_east [bank_edge 13 x0]
set band_s_bottom [expr {[bank_edge 0 y1] + $halo}]
set band_n_bottom [expr {[bank_edge 9 y1] + $halo}]
set mouths [list \
    [list [expr {$bc_west - $reach}] $band_s_bottom [expr {$bc_east + $reach}] [expr {[bank_edge 4 y0] - $halo}]] \
    [list $bc_west [expr {[bank_edge 4 y0] - $halo}] [expr {$bc_east + $reach}] [expr {[bank_edge 6 y0] - $halo}]] \
    [list [expr {$bc_west - $reach}] $band_n_bottom $bc_east $notch_y] \
    [list $bc_east [expr {[bank_edge 10 y1] + $halo}] [expr {$bc_east + $reach}] $notch_y] \
    [list [expr {$d_west - $reach}] $band_n_bottom [expr {$d_east + $reach}] [expr {[bank_edge 12 y0] - $halo}]] \
    [list [expr {$d_west - $reach}] [expr {[bank_edge 12 y1] + $halo}] [expr {$d_east + $reach}] [expr {[bank_edge 14 y0] - $halo}]]]
set mouth_blockages {}
foreach mouth $mouths {
    lassign $mouth a b c d
    if {$c <= $a || $d <= $b} continue
    set blockage [odb::dbBlockage_create $block $a $b $c $d]
    $blockage setMaxDensity 30.0
    lappend mouth_blockages $blockage
}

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
foreach blockage $mouth_blockages {
    odb::dbBlockage_destroy $blockage
}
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
