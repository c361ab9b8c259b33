set stage_input $::env(FLOW_CHECK_ODB)
source [file dirname [info script]]/load.tcl

set report_handle [open $build/reports/floorplan_check.txt w]
set failures {}
proc note {text} {
    puts $text
    puts $::report_handle $text
}
proc fail {text} {
    lappend ::failures $text
    note "FAIL $text"
}
proc um {value} {
    return [expr {$value / double($::dbu)}]
}
proc overlaps {a b} {
    return [expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2]
        && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}]
}
proc box_list {box} {
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# OUTLINE AND NOTCH
set die [box_list [$block getDieArea]]
set core [box_list [$block getCoreArea]]
set notch {}
foreach obstruction [$block getObstructions] {
    set layer [[[$obstruction getBBox] getTechLayer] getName]
    set box [box_list [$obstruction getBBox]]
    if {abs([lindex $box 2] - [lindex $die 2]) < 0.01 && abs([lindex $box 3] - [lindex $die 3]) < 0.01} {
        dict set notch_layers $layer 1
        set notch $box
    }
}
if {$notch eq ""} {
    error "no notch obstruction at the northeast corner of the die"
}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    if {![dict exists $notch_layers $layer]} {
        fail "notch has no routing obstruction on $layer"
    }
}
lassign $notch die_nx die_ny
set margin_x [expr {[lindex $core 0] - [lindex $die 0]}]
set margin_y [expr {[lindex $core 1] - [lindex $die 1]}]
set nx [expr {$die_nx - $margin_x}]
set ny [expr {$die_ny - $margin_y}]
lassign $core x0 y0 x1 y1
note [format "die %.2f x %.2f um, notch corner at (%.2f, %.2f), core notch corner at (%.2f, %.2f)" \
    [lindex $die 2] [lindex $die 3] $die_nx $die_ny $nx $ny]
set width_ratio [expr {([lindex $die 2] - $die_nx) / [lindex $die 2]}]
set height_ratio [expr {([lindex $die 3] - $die_ny) / [lindex $die 3]}]
note [format "box ratio %.3f, notch %.1f%% of the width and %.1f%% of the height" \
    [expr {[lindex $die 2] / [lindex $die 3]}] [expr {100 * $width_ratio}] [expr {100 * $height_ratio}]]
if {abs([lindex $die 2] / [lindex $die 3] - 1.5) > 0.01 || abs($width_ratio - 0.45) > 0.01 || abs($height_ratio - 0.40) > 0.01} {
    fail "outline is not a 3:2 box with a 45% by 40% notch"
}

# MACRO ROWS
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    if {![regexp {bank\\?\[([0-9]+)\\?\]} [$inst getName] -> bank]} {
        fail "no bank index in [$inst getName]"
        continue
    }
    dict set macros $bank $inst
}
if {[dict size $macros] != 16} {
    error "found [dict size $macros] SRAM banks, expected 16"
}
set halo_min 10.0
# {row banks orientation pin side}
set rows {
    A {0 1 2 3} MX north
    B {4 5 6 7} R0 south
    C {8 9 10 11} MX north
    D {12 13} R0 south
    E {14 15} R0 south
}
foreach {row banks orientation side} $rows {
    foreach bank $banks {
        set inst [dict get $macros $bank]
        set box [box_list [$inst getBBox]]
        dict set bank_box $bank $box
        if {[$inst getOrient] ne $orientation} {
            fail "bank $bank is [$inst getOrient], row $row wants $orientation (pins $side)"
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            fail "bank $bank is not fixed"
        }
    }
}
proc row_box {banks} {
    set boxes {}
    foreach bank $banks {
        lappend boxes [dict get $::bank_box $bank]
    }
    set xs0 {}; set ys0 {}; set xs1 {}; set ys1 {}
    foreach box $boxes {
        lassign $box a b c d
        lappend xs0 $a; lappend ys0 $b; lappend xs1 $c; lappend ys1 $d
    }
    return [list [tcl::mathfunc::min {*}$xs0] [tcl::mathfunc::min {*}$ys0] [tcl::mathfunc::max {*}$xs1] [tcl::mathfunc::max {*}$ys1]]
}
set row_a [row_box {0 1 2 3}]
set row_b [row_box {4 5 6 7}]
set row_c [row_box {8 9 10 11}]
set row_d [row_box {12 13}]
set row_e [row_box {14 15}]
set west_arm_east [lindex $row_e 2]
set tolerance 0.01
if {abs([lindex $row_a 1] - $y0) > $tolerance} { fail "row A is not on the south edge" }
foreach column {4 5 6 7} {
    lassign [dict get $bank_box $column] a b c d
    lassign [dict get $bank_box [expr {$column + 4}]] other_a other_b
    if {abs($d - $other_b) > $tolerance || abs($a - $other_a) > $tolerance} {
        fail "banks $column and [expr {$column + 4}] are not abutted back to back"
    }
}
foreach {west east} {4 5 6 7 14 15} {
    if {abs([lindex [dict get $bank_box $west] 2] - [lindex [dict get $bank_box $east] 0]) > $tolerance} {
        fail "banks $west and $east are not abutted"
    }
}
if {[lindex $row_d 1] < $ny - $tolerance || [lindex $row_d 1] > $ny + 50.0 || [lindex $row_d 2] > $nx} { fail "row D is not within 50 um of the foot of the west arm" }
if {abs([lindex $row_e 3] - $y1) > $tolerance || [lindex $row_e 2] > $nx} { fail "row E is not on the north edge of the west arm" }
set gap_from [lindex [dict get $bank_box 1] 2]
set gap_to [lindex [dict get $bank_box 2] 0]
note [format "row A gap %.2f um, from %.2f to %.2f" [expr {$gap_to - $gap_from}] $gap_from $gap_to]
if {$gap_to - $gap_from < 80.0} { fail "row A gap is under 80 um" }

# ROUTING CHANNELS
# Rows B and C split 2 + 2 with a channel below the inner corner and the row
# A gap, and row D splits 1 + 1. A channel holds no rows and no TopMetal1
# supply stripe between its banks.
# The east pair of rows B and C may stand higher than the west pair. The
# channel is the height over which both of its sides are banks.
set channel_bc_bottom [expr {max([lindex [dict get $bank_box 5] 1], [lindex [dict get $bank_box 6] 1])}]
set channel_bc_top [expr {min([lindex [dict get $bank_box 9] 3], [lindex [dict get $bank_box 10] 3])}]
set channels [dict create \
    "rows B and C" [list [lindex [dict get $bank_box 5] 2] $channel_bc_bottom [lindex [dict get $bank_box 6] 0] $channel_bc_top] \
    "row D" [list [lindex [dict get $bank_box 12] 2] [lindex $row_d 1] [lindex [dict get $bank_box 13] 0] [lindex $row_d 3]]]
set channel_min [dict create "rows B and C" 300.0 "row D" 100.0]
dict for {name box} $channels {
    lassign $box a b c d
    note [format "channel through %s %.2f um, from %.2f to %.2f" $name [expr {$c - $a}] $a $c]
    if {$c - $a < [dict get $channel_min $name]} { fail "channel through $name is under [dict get $channel_min $name] um" }
    foreach row [$block getRows] {
        if {[overlaps [box_list [$row getBBox]] $box]} {
            fail "channel through $name holds row [$row getName]"
            break
        }
    }
    foreach net {VDD VSS} {
        foreach swire [[$block findNet $net] getSWires] {
            foreach wire [$swire getWires] {
                if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal1" && [overlaps [box_list $wire] $box]} {
                    fail "channel through $name holds a $net stripe on TopMetal1"
                }
            }
        }
    }
}
lassign [dict get $channels "rows B and C"] a b c d
if {$a > $gap_from || $c < $gap_to || $a > $nx || $c < $nx} {
    fail "channel through rows B and C is not below the row A gap and the inner corner"
}
foreach {bank box} $bank_box {
    foreach {other other_box} $bank_box {
        if {$bank < $other && [overlaps $box $other_box]} { fail "banks $bank and $other overlap" }
    }
    if {[lindex $box 0] < $x0 || [lindex $box 1] < $y0 || [lindex $box 2] > $x1 || [lindex $box 3] > $y1
        || ([lindex $box 2] > $nx && [lindex $box 3] > $ny)} {
        fail "bank $bank lies outside the L core"
    }
}
# The pin edge of every bank, as it is oriented, faces a band: no other bank
# and no die edge within the halo on that side.
foreach {row banks orientation planned_side} $rows {
    foreach bank $banks {
        set side [expr {[[dict get $macros $bank] getOrient] in {MX R180} ? "north" : "south"}]
        lassign [dict get $bank_box $bank] a b c d
        set facing [expr {$side eq "north" ? [list $a $d $c [expr {$d + $halo_min}]] : [list $a [expr {$b - $halo_min}] $c $b]}]
        foreach {other other_box} $bank_box {
            if {$other != $bank && [overlaps $facing $other_box]} { fail "bank $bank's pins face bank $other" }
        }
        if {[lindex $facing 1] < $y0 || [lindex $facing 3] > $y1} { fail "bank $bank's pins face the die edge" }
    }
}

# KEEP-OUTS
set blockages {}
foreach blockage [$block getBlockages] {
    lappend blockages [box_list [$blockage getBBox]]
}
set keepouts {}
foreach {bank box} $bank_box {
    lassign $box a b c d
    set wanted [list [expr {$a - $halo_min}] [expr {$b - $halo_min}] [expr {$c + $halo_min}] [expr {$d + $halo_min}]]
    set covered 0
    foreach blockage $blockages {
        if {[lindex $blockage 0] <= [lindex $wanted 0] + $tolerance && [lindex $blockage 1] <= [lindex $wanted 1] + $tolerance
            && [lindex $blockage 2] >= [lindex $wanted 2] - $tolerance && [lindex $blockage 3] >= [lindex $wanted 3] - $tolerance} {
            set covered 1
        }
    }
    if {!$covered} { fail "bank $bank has no placement blockage of $halo_min um around it" }
    lappend keepouts $wanted
}

# UTILIZATION
# Standard-cell area (fill, decap and taps aside) over the L less the SRAMs,
# and over each band less the SRAMs in it; a cell counts where its centre is.
# Each band is a list of boxes: band N reaches up to row D west of the
# notch strip where row D stands above the foot of the west arm.
set west_pair [row_box {4 5 8 9}]
set east_pair [row_box {6 7 10 11}]
set band_n [list [list $x0 [lindex $row_c 3] $x1 $ny]]
if {[lindex $east_pair 3] > [lindex $west_pair 3] + $tolerance} {
    lappend band_n [list $x0 [lindex $west_pair 3] [lindex $east_pair 0] [lindex $row_c 3]]
}
if {[lindex $row_d 1] > $ny + $tolerance} {
    lappend band_n [list $x0 $ny $west_arm_east [lindex $row_d 1]]
}
set band_s [list [list $x0 [lindex $row_a 3] $x1 [lindex $row_b 1]]]
if {[lindex $east_pair 1] > [lindex $west_pair 1] + $tolerance} {
    lappend band_s [list [lindex $west_pair 2] [lindex $row_b 1] $x1 [lindex $east_pair 1]]
}
set bands [dict create \
    S $band_s \
    N $band_n \
    W [list [list $x0 [lindex $row_d 3] $west_arm_east [lindex $row_e 1]]] \
    notch_strip [list [list $west_arm_east $ny $nx $y1]]]
set sram_area 0.0
foreach {bank box} $bank_box {
    lassign $box a b c d
    set sram_area [expr {$sram_area + ($c - $a) * ($d - $b)}]
}
set free_area [expr {($x1 - $x0) * ($y1 - $y0) - ($x1 - $nx) * ($y1 - $ny) - $sram_area}]
set cell_area 0.0
set cell_count 0
set in_keepout 0
dict for {band boxes} $bands { dict set band_area $band 0.0 }
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match *decap* [$master getName]] || [string match *fill* [$master getName]]} continue
    set box [box_list [$inst getBBox]]
    set area [expr {([lindex $box 2] - [lindex $box 0]) * ([lindex $box 3] - [lindex $box 1])}]
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
    set cx [expr {([lindex $box 0] + [lindex $box 2]) / 2.0}]
    set cy [expr {([lindex $box 1] + [lindex $box 3]) / 2.0}]
    dict for {band band_boxes} $bands {
        foreach band_box $band_boxes {
            if {$cx >= [lindex $band_box 0] && $cx < [lindex $band_box 2] && $cy >= [lindex $band_box 1] && $cy < [lindex $band_box 3]} {
                dict set band_area $band [expr {[dict get $band_area $band] + $area}]
            }
        }
    }
    foreach keepout $keepouts {
        if {[overlaps $box $keepout]} {
            incr in_keepout
            break
        }
    }
}
if {$in_keepout > 0} { fail "$in_keepout cells lie inside SRAM keep-outs" }
set utilization [expr {100.0 * $cell_area / $free_area}]
note [format "utilization %.1f%% (%d cells, %.1f um2 over %.1f um2)" $utilization $cell_count $cell_area $free_area]
if {$utilization > 52.0} { fail "utilization is above 52%" }
dict for {band boxes} $bands {
    set area 0.0
    foreach box $boxes {
        lassign $box a b c d
        set area [expr {$area + ($c - $a) * ($d - $b)}]
        foreach {bank sram_box} $bank_box {
            lassign $sram_box p q r t
            set overlap [expr {max(0.0, min($c, $r) - max($a, $p)) * max(0.0, min($d, $t) - max($b, $q))}]
            set area [expr {$area - $overlap}]
        }
    }
    lassign [lindex $boxes 0] a b c d
    set band_utilization [expr {100.0 * [dict get $band_area $band] / $area}]
    note [format "band %-11s %6.1f%% of %.1f um2 (%.1f x %.1f um%s)" $band $band_utilization $area [expr {$c - $a}] [expr {$d - $b}] \
        [expr {[llength $boxes] > 1 ? " and [llength $boxes] boxes in all" : ""}]]
    if {$band_utilization > 60.0} { fail "band $band is above 60%" }
}

# PIN SIDES
proc pin_centre {name} {
    set bterm [$::block findBTerm $name]
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0} {
        fail "port $name has no pin"
        return {}
    }
    set box [[lindex $bpins 0] getBBox]
    set pin_box [box_list $box]
    if {[lindex $pin_box 0] < [lindex $::die 0] || [lindex $pin_box 1] < [lindex $::die 1]
        || [lindex $pin_box 2] > [lindex $::die 2] || [lindex $pin_box 3] > [lindex $::die 3]
        || [overlaps $pin_box $::notch]} {
        fail "port $name sticks out of the die"
    }
    foreach geometry [[lindex $bpins 0] getBoxes] {
        set layer [[$geometry getTechLayer] getName]
        if {$layer ni {Metal2 Metal3}} { fail "port $name is on $layer" }
    }
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
set pin_depth 1.0
set side_counts {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set centre [pin_centre $name]
    if {$centre eq ""} continue
    lassign $centre px py
    if {[regexp {^ch([0-3])_(cell|l1)_} $name -> channel]} {
        set band [expr {$channel < 2 ? "W" : ($channel == 2 ? "N" : "S")}]
        set ok 0
        foreach band_box [dict get $bands $band] {
            if {[lindex $band_box 0] <= $x0 + $tolerance && $px < $pin_depth && $py >= [lindex $band_box 1] && $py <= [lindex $band_box 3]} {
                set ok 1
            }
        }
        set side "west edge, band $band"
    } elseif {[regexp {^ch([0-3])_out_} $name -> channel]} {
        if {$channel < 2} {
            set ok [expr {abs($px - $die_nx) < $pin_depth && $py >= $die_ny}]
            set side "notch west edge"
        } else {
            set ok [expr {abs($py - $die_ny) < $pin_depth && $px >= $die_nx}]
            set side "notch south edge"
        }
    } else {
        set ok [expr {$py < $pin_depth && $px > $gap_from && $px < $gap_to}]
        set side "south edge, row A gap"
    }
    dict incr side_counts $side
    if {!$ok} { fail [format "port %s at (%.2f, %.2f) is not on the %s" $name $px $py $side] }
}
dict for {side count} $side_counts { note "$count ports on the $side" }

# ROUTING LAYERS
set top_layer [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
set bottom_layer [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
note "signal routing layers $bottom_layer to $top_layer"
if {$top_layer ne "TopMetal1" || $bottom_layer ne "Metal2"} { fail "routing layers are not Metal2 to TopMetal1" }
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal2"} {
                fail "[$net getName] has a supply wire on TopMetal2"
                break
            }
        }
    }
}
foreach net {VDD VSS} {
    set layers {}
    foreach bterm [[$block findNet $net] getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach geometry [$bpin getBoxes] { dict set layers [[$geometry getTechLayer] getName] 1 }
        }
    }
    note "$net pins on [dict keys $layers]"
    if {[dict keys $layers] ne "TopMetal1"} { fail "$net block pins are not on TopMetal1 alone" }
}

# SCAN CHAINS
# Follow each chain from its scan_in port through buffers to scan_out.
proc scan_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match sg13g2_sdf* $master] && $pin eq "SCD"} {
            lappend found [list flop $inst]
        } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
            lappend found {*}[scan_loads [[$inst findITerm X] getNet]]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend found [list port [$bterm getName]]
        }
    }
    return $found
}
set clock_of {}
foreach clock {clk_core clk_ring} {
    foreach cell [all_registers -clock $clock -cells] {
        dict set clock_of [[sta::sta_to_db_inst $cell] getName] $clock
    }
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} { incr scan_flops }
}
set chained 0
for {set chain 0} {$chain < 8} {incr chain} {
    set wanted [expr {$chain < 7 ? "clk_core" : "clk_ring"}]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set clocks {}
    set ended ""
    set last ""
    while {$length <= $scan_flops} {
        set next {}
        foreach load [scan_loads $net] {
            lassign $load kind object
            if {$kind eq "port" && $object eq "scan_out\[$chain\]"} {
                set ended $object
            } elseif {$kind eq "flop" && ($last eq "" || $object ne $last)} {
                lappend next $object
            }
        }
        if {$ended ne "" || [llength $next] == 0} break
        if {[llength $next] > 1} {
            fail "scan chain $chain forks after $length flops"
            break
        }
        set last [lindex $next 0]
        dict set clocks [expr {[dict exists $clock_of [$last getName]] ? [dict get $clock_of [$last getName]] : "none"}] 1
        incr length
        set net [[$last findITerm Q] getNet]
    }
    incr chained $length
    note "scan chain $chain: $length flops on [dict keys $clocks]"
    if {$ended eq ""} { fail "scan chain $chain does not reach scan_out\[$chain\]" }
    if {[dict keys $clocks] ne $wanted} { fail "scan chain $chain is not on $wanted alone" }
    if {$last ne ""} {
        set functional {}
        foreach iterm [[[$last findITerm Q] getNet] getITerms] {
            if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] ne "SCD"} { lappend functional $iterm }
        }
        set only_load [lindex $functional 0]
        if {[llength $functional] == 1 && [[$only_load getMTerm] getName] eq "D"
            && [string match sg13g2_sdf* [[[$only_load getInst] getMaster] getName]]} {
            fail "scan chain $chain ends on a flop that feeds one flop only, a synchronizer's first stage"
        }
    }
}
note "$chained of $scan_flops scan flops on the chains"
if {$chained != $scan_flops} { fail "[expr {$scan_flops - $chained}] scan flops are on no chain" }

close $report_handle
if {[llength $failures] > 0} {
    error "floorplan check failed: [llength $failures] findings"
}
puts "floorplan check passed"
