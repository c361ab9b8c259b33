# PLACEMENT REGIONS
# Each unit is held on one side of the bank walls, so that the placer cannot
# spread an engine over both sides of rows B and C.
# Region S is the bottom arm below row B (band S, row A's ends and its gap).
# Region N is everything above row C: band N, the west arm's bands and the
# strip along the notch's west edge. Band N and the west arm meet through the
# notch strip without crossing a bank row, so they form one region. The
# channels hold no rows and belong to no region.
source [file dirname [info script]]/units.tcl

set bank_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    regexp {bank\\?\[([0-9]+)\\?\]} [$inst getName] -> bank
    set box [$inst getBBox]
    dict set bank_boxes $bank [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]

# Rows B and C are banks 4 to 7 and 8 to 11, and either pair of columns may
# stand higher. Region S reaches the highest foot of row B and region N the
# lowest top of row C; the banks are cut out below.
set row_b_bottom [tcl::mathfunc::max {*}[lmap bank {4 5 6 7} {lindex [dict get $bank_boxes $bank] 1}]]
set row_c_top [tcl::mathfunc::min {*}[lmap bank {8 9 10 11} {lindex [dict get $bank_boxes $bank] 3}]]
# The notch's routing obstruction reaches the die's northeast corner; the
# core's notch corner lies one core margin inside its southwest corner.
set die [$block getDieArea]
set notch_x ""
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
        set notch_x [expr {[$box xMin] - $core_x0}]
        set notch_y [expr {[$box yMin] - $core_y0}]
    }
}
if {$notch_x eq ""} {
    error "no notch obstruction at the northeast corner of the die"
}

# Each region is its area less the banks and their keep-outs, cut into
# rectangles.
proc subtract_box {boxes hole} {
    lassign $hole p q r t
    set result {}
    foreach box $boxes {
        lassign $box a b c d
        if {$r <= $a || $p >= $c || $t <= $b || $q >= $d} {
            lappend result $box
            continue
        }
        if {$p > $a} { lappend result [list $a $b $p $d] }
        if {$r < $c} { lappend result [list $r $b $c $d] }
        set left [expr {max($a, $p)}]
        set right [expr {min($c, $r)}]
        if {$q > $b} { lappend result [list $left $b $right $q] }
        if {$t < $d} { lappend result [list $left $t $right $d] }
    }
    return $result
}

set halo [expr {round(15.0 * $dbu)}]
set region_boxes [dict create \
    S [list [list $core_x0 $core_y0 $core_x1 $row_b_bottom]] \
    N [list [list $core_x0 $row_c_top $notch_x $core_y1] [list $notch_x $row_c_top $core_x1 $notch_y]]]
set holes {}
dict for {bank box} $bank_boxes {
    lassign $box a b c d
    lappend holes [list [expr {$a - $halo}] [expr {$b - $halo}] [expr {$c + $halo}] [expr {$d + $halo}]]
}
# The channel through row D holds no rows.
lassign [dict get $bank_boxes 12] - row_d_bottom channel_d_west row_d_top
set channel_d_east [lindex [dict get $bank_boxes 13] 0]
lappend holes [list $channel_d_west [expr {$row_d_bottom - $halo}] $channel_d_east [expr {$row_d_top + $halo}]]
dict for {name boxes} $region_boxes {
    foreach hole $holes {
        set boxes [subtract_box $boxes $hole]
    }
    set kept {}
    foreach box $boxes {
        lassign $box a b c d
        if {$c - $a >= $halo && $d - $b >= $halo} { lappend kept $box }
    }
    dict set region_boxes $name $kept
}

# UNITS BY REGION
# An engine's table, generators and frame builder exchange several hundred
# nets, so each engine stays whole on one side. Band S holds the engines of
# channels 3 and 2, the west arm and band N those of channels 0 and 1, so
# that both sides are placed at about the same density. Channel 2's input
# stage stays at its pins in band N and sends its two streams across. The
# hub, the register block and the ring node with its port registers sit
# together in band N, so the register bus starts north of the wall and only
# the ring's flits on clk_ring cross it. Units not named here go to region N.
proc region_of {unit} {
    if {[regexp {^bank([0-9]+)$} $unit -> bank]} {
        return [expr {$bank < 8 ? "S" : "N"}]
    }
    if {$unit eq "hub_S" || [string match ch3.* $unit]} {
        return S
    }
    if {[string match ch2.* $unit] && $unit ne "ch2.cell_in"} {
        return S
    }
    return N
}

# Side of every cell that is not a macro, from its unit.
proc assign_sides {block} {
    label_units $block
    set ::side_of [dict create]
    set count [dict create S 0 N 0]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set unit [expr {[info exists ::unit_of($name)] ? $::unit_of($name) : ""}]
        set side [region_of $unit]
        dict set ::side_of $name $side
        dict incr count $side
    }

    # The hub's return merges and grant ORs follow their inputs: a gate of
    # the hub whose inputs all come from one side is placed on that side, so
    # that each band's merge of its banks' returns crosses as its result.
    set hub_gates {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential]} continue
        set name [$inst getName]
        if {![info exists ::unit_of($name)] || ![regexp {^(hub|ch[0-3]\.hub)$} $::unit_of($name)]} continue
        set sources {}
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            set driver [$net getFirstOutput]
            if {$driver ne "NULL"} {
                lappend sources [[$driver getInst] getName]
            }
        }
        if {[llength $sources] > 0} {
            lappend hub_gates $name $sources
        }
    }
    set followed 0
    while {1} {
        set changes {}
        foreach {name sources} $hub_gates {
            set sides [lsort -unique [lmap source $sources {
                expr {[dict exists $::side_of $source] ? [dict get $::side_of $source] : "?"}
            }]]
            if {[llength $sides] == 1 && $sides in {S N} && $sides ne [dict get $::side_of $name]} {
                lappend changes $name $sides
            }
        }
        if {[llength $changes] == 0} break
        foreach {name side} $changes {
            dict incr count [dict get $::side_of $name] -1
            dict set ::side_of $name $side
            dict incr count $side
            incr followed
        }
        if {$followed > 100000} {
            error "hub gate sides do not settle"
        }
    }
    puts "hub gates placed on the side of their inputs: $followed"

    # A gate is moved to the other side when that cuts fewer nets: a merge
    # of returns (an OR tree over the banks of one band) then crosses as its
    # result and not as its inputs. Registers keep the side of their unit.
    # Passes repeat until no gate moves.
    set nets_of [dict create]
    set members [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND CLOCK}} continue
        set iterms [$net getITerms]
        if {[llength $iterms] > 64} continue
        set names [lsort -unique [lmap iterm $iterms {[$iterm getInst] getName}]]
        dict set members [$net getName] $names
        foreach name $names {
            dict lappend nets_of $name [$net getName]
        }
    }
    set movable {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential]} continue
        if {[dict exists $nets_of [$inst getName]]} {
            lappend movable [$inst getName]
        }
    }
    set flipped 0
    set passes 0
    while {1} {
        if {[incr passes] > 50} {
            error "gate sides still change after 50 passes"
        }
        set moved 0
        foreach name $movable {
            set own [dict get $::side_of $name]
            set other [expr {$own eq "S" ? "N" : "S"}]
            set gain 0
            foreach net [dict get $nets_of $name] {
                set own_count 0
                set other_count 0
                foreach member [dict get $members $net] {
                    if {$member eq $name || ![dict exists $::side_of $member]} continue
                    if {[dict get $::side_of $member] eq $own} { incr own_count } else { incr other_count }
                }
                # before: cut if any other member is across; after: cut if any stays
                incr gain [expr {($other_count > 0) - ($own_count > 0)}]
            }
            if {$gain > 0} {
                dict set ::side_of $name $other
                dict incr count $other
                dict incr count $own -1
                incr moved
            }
        }
        incr flipped $moved
        if {$moved == 0} break
    }
    puts "gates moved to the side that cuts fewer nets: $flipped in $passes passes"
    dict for {side cells} $count {
        puts "region $side: $cells instances"
    }
}
