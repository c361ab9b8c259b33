# CHANNEL CROSSINGS
# Sourced by the repair stage after load.tcl, before the design repair.
#
# Rows B and C stand across the core from its west edge to its east edge,
# with one channel between their west and east pairs, and over the banks
# TopMetal1 is the only layer that runs north and south (the SRAM takes
# Metal2 to Metal4, and Metal5 runs east and west). The sixth routed pass
# had 1,217 nets across the two rows, 477 of them over the west pair,
# where about 410 TopMetal1 tracks can be used, and the router did not
# converge there. Most of those nets have pins on both sides of the
# channel's x range, so they can cross in the channel, which has no cell
# rows and keeps Metal2 to TopMetal1 for through wires, at little or no
# extra length. The trees that the timing-driven placement and the design
# repair build pay no attention to where they cross.
#
# Here every signal net with pins both south of row B and north of row C
# that can cross in the channel for at most $channel_detour_limit um of
# extra wire gets two buffers: one at the channel's mouth on its driver's
# side, which takes the place of the far side's pins on the net, and one
# at the other mouth, which drives the far side's pins. The net between
# the two runs straight through the channel. Nets whose pins all lie well
# west or east of the channel keep their crossing over the banks.
#
# The timing-driven placement's buffer trees are kept: their nets are
# taken as they stand, so that a tree branch that crosses gets its own pair
# of buffers. (Removing those buffers first, so that the design repair would
# build the trees afresh, left setup at -6.46 ns on 13,804 endpoints after
# the design repair, against -3.05 ns on 439 with them.) The nets through the channel are marked dont_touch for the
# repair stage only, so that its wire-length repair (600 um) does not put
# a repeater in the channel, which has no rows.

set channel_detour_limit 800.0
set channel_edge_margin 10.0
set channel_mouth_rows 12
set channel_row_cost 8.0
set channel_buffer_cell sg13g2_buf_4

# Banks by query: rows by their lower edge, row B the second from the
# south, row C the third, and the channel the widest gap in row B.
proc channel_geometry {} {
    global block dbu sram_master
    set rows {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $sram_master} continue
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
    }
    set ys [lsort -integer [dict keys $rows]]
    if {[llength $ys] < 3} {
        error "channel_geometry: [llength $ys] rows of banks, expected at least 3"
    }
    set row_b [lsort -integer -index 0 [dict get $rows [lindex $ys 1]]]
    set row_c [dict get $rows [lindex $ys 2]]
    set row_b_top [lindex $row_b 0 2]
    if {[lindex $ys 2] != $row_b_top} {
        error "channel_geometry: row C does not stand on row B"
    }
    set row_c_top [lindex $row_c 0 2]
    set gap 0
    for {set i 1} {$i < [llength $row_b]} {incr i} {
        set west [lindex $row_b [expr {$i - 1}] 1]
        set east [lindex $row_b $i 0]
        if {$east - $west > $gap} {
            set gap [expr {$east - $west}]
            set channel [list $west $east]
        }
    }
    if {$gap == 0} {
        error "channel_geometry: no gap between the banks of row B"
    }
    return [list \
        [expr {[lindex $ys 1] / double($dbu)}] \
        [expr {$row_b_top / double($dbu)}] \
        [expr {$row_c_top / double($dbu)}] \
        [expr {[lindex $channel 0] / double($dbu)}] \
        [expr {[lindex $channel 1] / double($dbu)}]]
}

# Distance from x to the range {lo hi}.
proc range_distance {x range} {
    lassign $range lo hi
    if {$x < $lo} { return [expr {$lo - $x}] }
    if {$x > $hi} { return [expr {$x - $hi}] }
    return 0.0
}

lassign [channel_geometry] row_b_bottom row_bc_middle row_c_top channel_west channel_east
set channel_lo [expr {$channel_west + $channel_edge_margin}]
set channel_hi [expr {$channel_east - $channel_edge_margin}]

# Sites at each mouth: the rows nearest the bank rows, nearest first, cut
# into steps of one buffer's width within the channel's x range.
set master [$db findMaster $channel_buffer_cell]
if {$master eq "NULL"} {
    error "channel crossings: no cell $channel_buffer_cell"
}
set buffer_width [$master getWidth]
foreach side {S N} {
    set side_rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMax] < round($channel_lo * $dbu) || [$box xMin] > round($channel_hi * $dbu)} continue
        if {$side eq "S" && [$box yMax] <= round($row_b_bottom * $dbu)} {
            lappend side_rows [list [expr {round($row_b_bottom * $dbu) - [$box yMax]}] $row]
        } elseif {$side eq "N" && [$box yMin] >= round($row_c_top * $dbu)} {
            lappend side_rows [list [expr {[$box yMin] - round($row_c_top * $dbu)}] $row]
        }
    }
    if {[llength $side_rows] == 0} {
        error "channel crossings: no rows at the $side mouth"
    }
    set side_rows [lsort -integer -index 0 $side_rows]
    set nearest [lindex $side_rows 0 0]
    set sites($side) {}
    set row_count 0
    foreach item $side_rows {
        lassign $item distance row
        set height [[$row getSite] getHeight]
        set rank [expr {($distance - $nearest) / $height}]
        if {$rank >= $channel_mouth_rows} break
        set row_count [expr {max($row_count, $rank + 1)}]
        set box [$row getBBox]
        set site_width [$row getSpacing]
        set origin [lindex [$row getOrigin] 0]
        set lo [expr {max([$box xMin], round($channel_lo * $dbu))}]
        set hi [expr {min([$box xMax], round($channel_hi * $dbu))}]
        # First site at or after lo, on the row's site grid.
        set x [expr {$origin + (($lo - $origin + $site_width - 1) / $site_width) * $site_width}]
        set step [expr {(($buffer_width + $site_width - 1) / $site_width) * $site_width}]
        while {$x + $buffer_width <= $hi} {
            lappend sites($side) [list $x [$box yMin] [$row getOrient] $rank]
            set x [expr {$x + $step}]
        }
    }
    if {$row_count < $channel_mouth_rows} {
        error "channel crossings: $row_count rows at the $side mouth, expected $channel_mouth_rows"
    }
    set site_used($side) [lrepeat [llength $sites($side)] 0]
}
puts "channel crossings: [llength $sites(S)] buffer sites at the south mouth, [llength $sites(N)] at the north mouth"

# Nearest free site to x: distance plus a cost for each row further out.
proc take_site {side x} {
    upvar #0 sites sites site_used site_used channel_row_cost row_cost dbu dbu
    set best -1
    set best_cost 1e18
    set i 0
    foreach site $sites($side) {
        if {![lindex $site_used($side) $i]} {
            set cost [expr {abs([lindex $site 0] / double($dbu) - $x) + $row_cost * [lindex $site 3]}]
            if {$cost < $best_cost} {
                set best_cost $cost
                set best $i
            }
        }
        incr i
    }
    if {$best < 0} {
        error "channel crossings: no free site left at the $side mouth"
    }
    lset site_used($side) $best 1
    return [lindex $sites($side) $best]
}
puts [format "channel crossings: rows B and C from y = %.2f to %.2f um, channel x = %.2f to %.2f um" \
    $row_b_bottom $row_c_top $channel_west $channel_east]

# CANDIDATE NETS
# Side of a pin: south of the line between rows B and C, or north of it.
# Bank pins of row B face south and those of row C face north.
set candidates {}
set counts [dict create crossing 0 clock 0 port 0 beside 0 channel 0]
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
    set driver ""
    set pins {}
    set clock 0
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] ok x y
        if {!$ok} continue
        set x [expr {$x / double($dbu)}]
        set y [expr {$y / double($dbu)}]
        set side [expr {$y < $row_bc_middle ? "S" : "N"}]
        if {[$iterm isOutputSignal]} {
            set driver [list $iterm $x $side]
        } else {
            lappend pins [list $iterm $x $side]
            if {[[$iterm getMTerm] getName] in {CLK A_CLK}} { set clock 1 }
        }
    }
    if {$driver eq ""} continue
    set near_side [lindex $driver 2]
    set near [list [lindex $driver 1] [lindex $driver 1]]
    set far_pins {}
    set far {}
    foreach pin $pins {
        lassign $pin iterm x side
        if {$side eq $near_side} {
            set near [list [expr {min([lindex $near 0], $x)}] [expr {max([lindex $near 1], $x)}]]
        } else {
            lappend far_pins $iterm
            if {$far eq ""} { set far [list $x $x] }
            set far [list [expr {min([lindex $far 0], $x)}] [expr {max([lindex $far 1], $x)}]]
        }
    }
    if {[llength $far_pins] == 0} continue
    dict incr counts crossing
    if {$clock} { dict incr counts clock; continue }
    if {[llength [$net getBTerms]] > 0} { dict incr counts port; continue }
    # Extra horizontal wire for a crossing at x, against the best crossing anywhere.
    lassign $near near_lo near_hi
    lassign $far far_lo far_hi
    set baseline [expr {max(0.0, max($near_lo, $far_lo) - min($near_hi, $far_hi))}]
    set best_extra 1e9
    for {set x $channel_lo} {$x <= $channel_hi} {set x [expr {$x + 2.0}]} {
        set extra [expr {[range_distance $x $near] + [range_distance $x $far] - $baseline}]
        if {$extra < $best_extra} { set best_extra $extra }
    }
    if {$best_extra > $channel_detour_limit} { dict incr counts beside; continue }
    dict incr counts channel
    lappend candidates [list $net $near_side $near $far $baseline $best_extra $far_pins]
}

# CROSSING POINTS
# Each net takes the 2 um slot of the channel that costs least: its extra
# wire plus 20 um for every net that already uses the slot, so that the
# crossings spread over the channel's width. Nets with the narrowest
# choice go first.
set slot_count [expr {int(($channel_hi - $channel_lo) / 2.0) + 1}]
for {set i 0} {$i < $slot_count} {incr i} { set slot_use($i) 0 }
set ordered {}
foreach candidate $candidates {
    lassign $candidate net near_side near far baseline best_extra
    set free 0
    for {set i 0} {$i < $slot_count} {incr i} {
        set x [expr {$channel_lo + 2.0 * $i}]
        if {[range_distance $x $near] + [range_distance $x $far] - $baseline <= $best_extra + 1e-6} { incr free }
    }
    lappend ordered [list $free $candidate]
}
set ordered [lsort -integer -index 0 $ordered]

set index 0
set total_extra 0.0
set channel_nets {}
foreach item $ordered {
    lassign [lindex $item 1] net near_side near far baseline best_extra far_pins
    set best_cost 1e9
    for {set i 0} {$i < $slot_count} {incr i} {
        set x [expr {$channel_lo + 2.0 * $i}]
        set cost [expr {[range_distance $x $near] + [range_distance $x $far] - $baseline + 20.0 * $slot_use($i)}]
        if {$cost < $best_cost} {
            set best_cost $cost
            set best_slot $i
        }
    }
    incr slot_use($best_slot)
    set x [expr {$channel_lo + 2.0 * $best_slot}]
    set total_extra [expr {$total_extra + [range_distance $x $near] + [range_distance $x $far] - $baseline}]
    set far_side [expr {$near_side eq "S" ? "N" : "S"}]

    # Far buffer: drives the far side's pins.
    set far_buffer [odb::dbInst_create $block $master channel_far_$index]
    set far_net [odb::dbNet_create $block channel_far_net_$index]
    foreach iterm $far_pins {
        $iterm disconnect
        $iterm connect $far_net
    }
    [$far_buffer findITerm X] connect $far_net
    # Near buffer: takes the far buffer's place on the original net.
    set near_buffer [odb::dbInst_create $block $master channel_near_$index]
    set through_net [odb::dbNet_create $block channel_through_net_$index]
    [$near_buffer findITerm A] connect $net
    [$near_buffer findITerm X] connect $through_net
    [$far_buffer findITerm A] connect $through_net
    foreach {inst side} [list $near_buffer $near_side $far_buffer $far_side] {
        lassign [take_site $side [expr {$x - $buffer_width / 2.0 / $dbu}]] site_x site_y orient
        $inst setOrient $orient
        $inst setLocation $site_x $site_y
        $inst setPlacementStatus LOCKED
    }
    $through_net setDoNotTouch 1
    lappend channel_nets $through_net
    incr index
}
set used 0
set fullest 0
for {set i 0} {$i < $slot_count} {incr i} {
    if {$slot_use($i) > 0} { incr used }
    set fullest [expr {max($fullest, $slot_use($i))}]
}
puts [format "channel crossings: %d nets cross rows B and C (%d clock, %d port nets left as they are), %d keep their crossing beside the channel (more than %.0f um extra), %d cross in the channel through %d buffer pairs" \
    [dict get $counts crossing] [dict get $counts clock] [dict get $counts port] \
    [dict get $counts beside] $channel_detour_limit [dict get $counts channel] $index]
puts [format "channel crossings: %d of %d slots used, at most %d nets in a slot, %.0f um of extra wire in all" \
    $used $slot_count $fullest $total_extra]
