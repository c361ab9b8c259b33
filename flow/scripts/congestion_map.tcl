# INPUTS
foreach name {CONGESTION_ODB CONGESTION_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "CONGESTION FAIL: $name is not set"
        exit 2
    }
}
set odb_path $::env(CONGESTION_ODB)
set table_path $::env(CONGESTION_OUT)
if {![file readable $odb_path]} {
    puts "CONGESTION FAIL: no database at $odb_path"
    exit 2
}
set start_time [clock milliseconds]

read_db $odb_path
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
    return [expr {$value / double($::dbu)}]
}
proc overlap {a0 a1 b0 b1} {
    return [expr {max(0, min($a1, $b1) - max($a0, $b0))}]
}

set routed 0
foreach net [$block getNets] {
    if {[llength [$net getGuides]] > 0} {
        set routed 1
        break
    }
}
if {!$routed} {
    puts "CONGESTION FAIL: $odb_path holds no global-route guides"
    exit 1
}

# GCELLS
set gcell_grid [$block getGCellGrid]
if {$gcell_grid eq "NULL"} {
    puts "CONGESTION FAIL: $odb_path has no gcell grid"
    exit 1
}
set die [$block getDieArea]
set grid_x [concat [$gcell_grid getGridX] [$die xMax]]
set grid_y [concat [$gcell_grid getGridY] [$die yMax]]
set columns [expr {[llength $grid_x] - 1}]
set rows [expr {[llength $grid_y] - 1}]
set gcell_count [expr {$columns * $rows}]

# Index of the gcell that holds a coordinate, clamped to the grid.
proc gcell_index {grid count value} {
    set index [lsearch -sorted -integer -bisect $grid $value]
    return [expr {max(0, min($count - 1, $index))}]
}

# LAYERS AND TRACKS
set layers {Metal2 Metal3 Metal4 Metal5 TopMetal1}
set adjustment [dict create Metal2 0.6 Metal3 0.15 Metal4 0.1 Metal5 0.0 TopMetal1 0.0]
foreach layer_name $layers {
    set layer [$tech findLayer $layer_name]
    set track_grid [$block findTrackGrid $layer]
    if {$track_grid eq "NULL"} {
        puts "CONGESTION FAIL: no track grid on $layer_name"
        exit 1
    }
    set upright [expr {[$layer getDirection] eq "VERTICAL"}]
    dict set upright_of $layer_name $upright
    dict set tracks_of $layer_name [lsort -integer -unique [expr {$upright ? [$track_grid getGridX] : [$track_grid getGridY]}]]
    dict set keep_of $layer_name [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
}
set tm1_tracks [dict get $tracks_of TopMetal1]
set tm1_pitch [um [expr {[lindex $tm1_tracks 1] - [lindex $tm1_tracks 0]}]]

# Tracks of a layer in [from, to), in database units.
proc track_positions {layer_name from to} {
    set tracks [dict get $::tracks_of $layer_name]
    set first [expr {[lsearch -sorted -integer -bisect $tracks [expr {$from - 1}]] + 1}]
    set last [lsearch -sorted -integer -bisect $tracks [expr {$to - 1}]]
    return [lrange $tracks $first $last]
}

# Capacity per layer as a flat list, gcell (i, j) at j * columns + i.
foreach layer_name $layers {
    set capacity($layer_name) {}
    if {[dict get $upright_of $layer_name]} {
        set row [lmap x0 [lrange $grid_x 0 end-1] x1 [lrange $grid_x 1 end] {llength [track_positions $layer_name $x0 $x1]}]
        for {set j 0} {$j < $rows} {incr j} {
            lappend capacity($layer_name) {*}$row
        }
    } else {
        foreach y0 [lrange $grid_y 0 end-1] y1 [lrange $grid_y 1 end] {
            lappend capacity($layer_name) {*}[lrepeat $columns [llength [track_positions $layer_name $y0 $y1]]]
        }
    }
}

# BLOCKED TRACKS
# A shape blocks, in every gcell that it touches, each track on which a
# wire of the layer's width would break its spacing to the shape. A gcell
# whose every track is blocked by a macro or an obstruction lies inside a
# wall.
set shapes {}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} continue
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} continue
            set layer_name [[$wire getTechLayer] getName]
            if {$layer_name ni $layers} continue
            lappend shapes [list supply $layer_name [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
        }
    }
}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer_name [[$box getTechLayer] getName]
    if {$layer_name ni $layers} continue
    lappend shapes [list wall $layer_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
# The SRAM's own obstructions are taken as its whole footprint on every
# layer they touch, because its Metal2 shapes leave only gaps that no
# global route can use.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set box [$inst getBBox]
    set macro_layers {}
    foreach shape [$master getObstructions] {
        set layer [$shape getTechLayer]
        if {$layer ne "NULL" && [$layer getName] in $layers} {
            lappend macro_layers [$layer getName]
        }
    }
    foreach layer_name [lsort -unique $macro_layers] {
        lappend shapes [list wall $layer_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

set zeros [lrepeat $gcell_count 0]
foreach layer_name $layers {
    set wall($layer_name) $zeros
}
array set blocked {}
foreach shape [lsort -unique $shapes] {
    lassign $shape kind layer_name x0 y0 x1 y1
    set keep [dict get $keep_of $layer_name]
    if {[dict get $upright_of $layer_name]} {
        set from [expr {$x0 - $keep + 1}]
        set to [expr {$x1 + $keep}]
        set across_grid $grid_x
        set across_first [gcell_index $grid_x $columns $from]
        set across_last [gcell_index $grid_x $columns [expr {$to - 1}]]
        set along_first [gcell_index $grid_y $rows $y0]
        set along_last [gcell_index $grid_y $rows [expr {$y1 - 1}]]
        set across_stride 1
        set along_stride $columns
    } else {
        set from [expr {$y0 - $keep + 1}]
        set to [expr {$y1 + $keep}]
        set across_grid $grid_y
        set across_first [gcell_index $grid_y $rows $from]
        set across_last [gcell_index $grid_y $rows [expr {$to - 1}]]
        set along_first [gcell_index $grid_x $columns $x0]
        set along_last [gcell_index $grid_x $columns [expr {$x1 - 1}]]
        set across_stride $columns
        set along_stride 1
    }
    for {set m $across_first} {$m <= $across_last} {incr m} {
        set span_from [lindex $across_grid $m]
        set span_to [lindex $across_grid $m+1]
        set positions [track_positions $layer_name [expr {max($span_from, $from)}] [expr {min($span_to, $to)}]]
        if {[llength $positions] == 0} continue
        set full [expr {$from <= $span_from && $to >= $span_to}]
        for {set n $along_first} {$n <= $along_last} {incr n} {
            set k [expr {$m * $across_stride + $n * $along_stride}]
            if {$full} {
                lset capacity($layer_name) $k 0
                if {$kind eq "wall"} {
                    lset wall($layer_name) $k 1
                }
            } else {
                lappend blocked($layer_name,$k) {*}$positions
            }
        }
    }
}
foreach key [array names blocked] {
    lassign [split $key ,] layer_name k
    set left [expr {[lindex $capacity($layer_name) $k] - [llength [lsort -unique $blocked($key)]]}]
    lset capacity($layer_name) $k [expr {max(0, $left)}]
}

# LAYER ADJUSTMENTS
# Tracks are rounded down after each adjustment, as the router counts them.
foreach layer_name $layers {
    set keep [expr {1.0 - [dict get $adjustment $layer_name]}]
    set capacity($layer_name) [lmap count $capacity($layer_name) {expr {int(floor($count * $keep))}}]
}

# BANKS AND CHANNELS
# Banks that abut side by side or back to back are merged into blocks. A
# gap between two blocks level with each other that holds no standard-cell
# row is a channel.
set banks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![regexp {bank\\?\[([0-9]+)\\?\]} [$inst getName] -> bank]} {
        puts "CONGESTION FAIL: macro [$inst getName] has no bank index"
        exit 1
    }
    set box [$inst getBBox]
    lappend banks [list $bank [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set banks [lsort -integer -index 0 $banks]

# Boxes that share an edge or overlap, corners alone not counted.
proc touch {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set gap_x [expr {max($ax0, $bx0) - min($ax1, $bx1)}]
    set gap_y [expr {max($ay0, $by0) - min($ay1, $by1)}]
    return [expr {$gap_x <= 10 && $gap_y <= 10 && ($gap_x < 0 || $gap_y < 0)}]
}
set blocks [lmap bank $banks {lrange $bank 1 4}]
set merged 1
while {$merged} {
    set merged 0
    for {set a 0} {$a < [llength $blocks] && !$merged} {incr a} {
        for {set b [expr {$a + 1}]} {$b < [llength $blocks] && !$merged} {incr b} {
            if {![touch [lindex $blocks $a] [lindex $blocks $b]]} continue
            lassign [lindex $blocks $a] ax0 ay0 ax1 ay1
            lassign [lindex $blocks $b] bx0 by0 bx1 by1
            lset blocks $a [list [expr {min($ax0, $bx0)}] [expr {min($ay0, $by0)}] [expr {max($ax1, $bx1)}] [expr {max($ay1, $by1)}]]
            set blocks [lreplace $blocks $b $b]
            set merged 1
        }
    }
}

set row_boxes {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set channels {}
foreach west $blocks {
    lassign $west wx0 wy0 wx1 wy1
    set nearest ""
    foreach east $blocks {
        lassign $east ex0 ey0 ex1 ey1
        set shared [overlap $wy0 $wy1 $ey0 $ey1]
        if {$ex0 < $wx1 || $shared <= 0.5 * min($wy1 - $wy0, $ey1 - $ey0)} continue
        if {$nearest eq "" || $ex0 < [lindex $nearest 0]} {
            set nearest $east
        }
    }
    if {$nearest eq ""} continue
    lassign $nearest ex0 ey0 ex1 ey1
    set gap [list $wx1 [expr {max($wy0, $ey0)}] $ex0 [expr {min($wy1, $ey1)}]]
    lassign $gap gx0 gy0 gx1 gy1
    if {$gx1 - $gx0 < $dbu} continue
    set holds_rows 0
    foreach box $row_boxes {
        lassign $box a b c d
        if {[overlap $gx0 $gx1 $a $c] > 0 && [overlap $gy0 $gy1 $b $d] > 0} {
            set holds_rows 1
            break
        }
    }
    if {!$holds_rows} {
        lappend channels $gap
    }
}

# GUIDES
# A guide is counted on the gcell edges that it runs across. The one-gcell
# guides where a net changes layer or reaches a pin cross no edge and add
# nothing. Edge k of a line lies between gcells k and k + 1, and each line
# keeps the differences of its counts, summed below.
foreach layer_name $layers {
    set steps($layer_name) $zeros
}
set guide_count 0
foreach net [$block getNets] {
    foreach guide [$net getGuides] {
        incr guide_count
        set layer_name [[$guide getLayer] getName]
        if {$layer_name ni $layers} continue
        set box [$guide getBox]
        set i0 [gcell_index $grid_x $columns [$box xMin]]
        set i1 [gcell_index $grid_x $columns [expr {[$box xMax] - 1}]]
        set j0 [gcell_index $grid_y $rows [$box yMin]]
        set j1 [gcell_index $grid_y $rows [expr {[$box yMax] - 1}]]
        if {[dict get $upright_of $layer_name]} {
            if {$j1 == $j0} continue
            set lines [list $i0 $i1]
            set ends [list [expr {$j0 * $columns}] [expr {$j1 * $columns}]]
            set stride 1
        } else {
            if {$i1 == $i0} continue
            set lines [list $j0 $j1]
            set ends [list $i0 $i1]
            set stride $columns
        }
        for {set line [lindex $lines 0]} {$line <= [lindex $lines 1]} {incr line} {
            set first [expr {[lindex $ends 0] + $line * $stride}]
            set last [expr {[lindex $ends 1] + $line * $stride}]
            lset steps($layer_name) $first [expr {[lindex $steps($layer_name) $first] + 1}]
            lset steps($layer_name) $last [expr {[lindex $steps($layer_name) $last] - 1}]
        }
    }
}
# A gcell takes the busier of its two edges along the layer, by use over
# tracks. An edge offers the tracks of the poorer of its two gcells, but
# from a free gcell into a wall it offers those of the free one, because
# the wires across it end at pins just inside the wall.
foreach layer_name $layers {
    set use($layer_name) $zeros
    set tracks($layer_name) $capacity($layer_name)
    if {[dict get $upright_of $layer_name]} {
        set outer $columns; set inner $rows; set outer_stride 1; set inner_stride $columns
    } else {
        set outer $rows; set inner $columns; set outer_stride $columns; set inner_stride 1
    }
    for {set line 0} {$line < $outer} {incr line} {
        set edge 0
        set before_use 0
        set before_tracks 0
        for {set position 0} {$position < $inner} {incr position} {
            set k [expr {$line * $outer_stride + $position * $inner_stride}]
            set own [lindex $capacity($layer_name) $k]
            incr edge [lindex $steps($layer_name) $k]
            set after_tracks $own
            if {$position < $inner - 1} {
                set next [expr {$k + $inner_stride}]
                set own_wall [lindex $wall($layer_name) $k]
                set next_wall [lindex $wall($layer_name) $next]
                set next_tracks [lindex $capacity($layer_name) $next]
                if {$own_wall && !$next_wall} {
                    set after_tracks $next_tracks
                } elseif {$own_wall == $next_wall} {
                    set after_tracks [expr {min($own, $next_tracks)}]
                }
            }
            set used 0
            set offered $own
            foreach {edge_use edge_tracks} [list $before_use $before_tracks $edge $after_tracks] {
                if {$edge_use > 0 && $edge_use / max(double($edge_tracks), 1e-9) > $used / max(double($offered), 1e-9)} {
                    set used $edge_use
                    set offered $edge_tracks
                }
            }
            lset use($layer_name) $k $used
            lset tracks($layer_name) $k $offered
            set before_use $edge
            set before_tracks $after_tracks
        }
    }
}

# TABLE
file mkdir [file dirname $table_path]
set table [open $table_path w]
puts $table "database $odb_path"
puts $table [format "gcells %d by %d, TopMetal1 tracks %.2f um apart" $columns $rows $tm1_pitch]
puts $table [format "outline %.2f %.2f %.2f %.2f" [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax] && [$box xMin] > [$die xMin]} {
        puts $table [format "notch %.2f %.2f %.2f %.2f" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
        break
    }
}
foreach bank $banks {
    lassign $bank index x0 y0 x1 y1
    puts $table [format "bank %d %.2f %.2f %.2f %.2f" $index [um $x0] [um $y0] [um $x1] [um $y1]]
}
foreach channel $channels {
    lassign $channel x0 y0 x1 y1
    puts $table [format "channel %.2f %.2f %.2f %.2f" [um $x0] [um $y0] [um $x1] [um $y1]]
}
puts $table [format "%-5s %9s %9s %9s %9s %s" gcell x0 y0 x1 y1 [join [lmap layer_name $layers {format "%6s %6s" $layer_name tracks}]]]

set horizontal [lmap layer_name $layers {expr {[dict get $upright_of $layer_name] ? [continue] : $layer_name}}]
set upright [lmap layer_name $layers {expr {[dict get $upright_of $layer_name] ? $layer_name : [continue]}}]
array set over {}
foreach layer_name $layers { set over($layer_name) 0 }
set worst_ratio 0.0
set trackless 0
set worst_place ""
for {set j 0} {$j < $rows} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
        set k [expr {$j * $columns + $i}]
        set line [format "gcell %9.2f %9.2f %9.2f %9.2f" [um [lindex $grid_x $i]] [um [lindex $grid_y $j]] [um [lindex $grid_x $i+1]] [um [lindex $grid_y $j+1]]]
        foreach layer_name $layers {
            set used [lindex $use($layer_name) $k]
            set offered [lindex $tracks($layer_name) $k]
            append line [format " %6d %6d" $used $offered]
            if {$used > $offered} {
                incr over($layer_name)
            }
        }
        puts $table $line
        foreach group [list $horizontal $upright] {
            set used [tcl::mathop::+ {*}[lmap layer_name $group {lindex $use($layer_name) $k}]]
            set offered [tcl::mathop::+ {*}[lmap layer_name $group {lindex $tracks($layer_name) $k}]]
            if {$offered <= 0} {
                incr trackless [expr {$used > 0}]
                continue
            }
            set ratio [expr {$used / double($offered)}]
            if {$ratio > $worst_ratio} {
                set worst_ratio $ratio
                set worst_place [format "%s at %.1f %.1f um" [expr {$group eq $upright ? "upright" : "horizontal"}] \
                    [um [lindex $grid_x $i]] [um [lindex $grid_y $j]]]
            }
        }
    }
}
close $table

# SUMMARY
puts "$guide_count guides on a grid of $columns by $rows gcells, [llength $banks] banks, [llength $channels] channels"
foreach layer_name $layers {
    puts [format "%-9s gcells over their tracks %6d" $layer_name $over($layer_name)]
}
puts [format "worst gcell with tracks %.0f%% (%s), gcells used with no track %d" [expr {100 * $worst_ratio}] $worst_place $trackless]
puts [format "run time %.1f s" [expr {([clock milliseconds] - $start_time) / 1000.0}]]
puts "wrote $table_path"
exit 0
