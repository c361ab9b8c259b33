# INPUTS
set failures {}
foreach name {CROSSINGS_ODB CROSSINGS_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "GATE FAIL: $name is not set"
        exit 2
    }
}
set odb_path $::env(CROSSINGS_ODB)
set report_path $::env(CROSSINGS_OUT)
if {![file readable $odb_path]} {
    puts "GATE FAIL: no database at $odb_path"
    exit 2
}
file mkdir [file dirname $report_path]
set report [open $report_path w]
set start_time [clock milliseconds]

read_db $odb_path
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
source [file dirname [info script]]/units.tcl

proc note {text} {
    puts $text
    puts $::report $text
}
proc fail {text} {
    lappend ::failures $text
}
proc um {value} {
    return [expr {$value / double($::dbu)}]
}
proc overlap {a0 a1 b0 b1} {
    return [expr {max(0.0, min($a1, $b1) - max($a0, $b0))}]
}

note "database  $odb_path"
set budget_share 0.7
set tm1_share 0.5
set window_width 100.0
set mouth_clearance 400.0

# BANKS AND WALLS
# Banks that abut side by side or back to back form a block. Blocks level
# with each other form a wall, and rows are lettered south to north by the
# banks stacked in each wall. A gap between two blocks of a wall that holds
# no standard-cell row is a channel; its mouths are where both sides end.
set banks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![regexp {bank\\?\[([0-9]+)\\?\]} [$inst getName] -> bank]} {
        fail "macro [$inst getName] has no bank index"
        continue
    }
    set box [$inst getBBox]
    lappend banks [list $bank [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
if {[llength $banks] == 0} {
    puts "GATE FAIL: no banks in $odb_path"
    exit 2
}
set tolerance 0.01
proc abut {a b} {
    lassign $a index ax0 ay0 ax1 ay1
    lassign $b index bx0 by0 bx1 by1
    set side [expr {(abs($ax1 - $bx0) < $::tolerance || abs($bx1 - $ax0) < $::tolerance) && [overlap $ay0 $ay1 $by0 $by1] > 0}]
    set back [expr {(abs($ay1 - $by0) < $::tolerance || abs($by1 - $ay0) < $::tolerance) && [overlap $ax0 $ax1 $bx0 $bx1] > 0}]
    return [expr {$side || $back}]
}
set block_of {}
for {set i 0} {$i < [llength $banks]} {incr i} {
    dict set block_of $i $i
}
proc root {i} {
    while {[dict get $::block_of $i] != $i} {
        set i [dict get $::block_of $i]
    }
    return $i
}
for {set i 0} {$i < [llength $banks]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $banks]} {incr j} {
        if {[abut [lindex $banks $i] [lindex $banks $j]]} {
            dict set block_of [root $j] [root $i]
        }
    }
}
set bank_blocks {}
for {set i 0} {$i < [llength $banks]} {incr i} {
    dict lappend bank_blocks [root $i] [lindex $banks $i]
}
set blocks {}
foreach members [dict values $bank_blocks] {
    set x0 [tcl::mathfunc::min {*}[lmap bank $members {lindex $bank 1}]]
    set y0 [tcl::mathfunc::min {*}[lmap bank $members {lindex $bank 2}]]
    set x1 [tcl::mathfunc::max {*}[lmap bank $members {lindex $bank 3}]]
    set y1 [tcl::mathfunc::max {*}[lmap bank $members {lindex $bank 4}]]
    set levels [llength [lsort -unique -real [lmap bank $members {format %.2f [lindex $bank 2]}]]]
    set indices [lsort -integer [lmap bank $members {lindex $bank 0}]]
    lappend blocks [dict create x0 $x0 y0 $y0 x1 $x1 y1 $y1 levels $levels name "banks [join $indices ,]"]
}

# Blocks that overlap over half the height of the lower one share a wall.
set walls {}
foreach candidate [lsort -real -index 2 [lsort -real -index 1 [lmap b $blocks {list $b [dict get $b x0] [dict get $b y0]}]]] {
    set candidate [lindex $candidate 0]
    set joined 0
    for {set w 0} {$w < [llength $walls]} {incr w} {
        set wall [lindex $walls $w]
        set shared [overlap [dict get $wall y0] [dict get $wall y1] [dict get $candidate y0] [dict get $candidate y1]]
        set lower [expr {min([dict get $wall y1] - [dict get $wall y0], [dict get $candidate y1] - [dict get $candidate y0])}]
        if {$shared > 0.5 * $lower} {
            dict lappend wall groups $candidate
            foreach {key pick} {x0 min y0 min x1 max y1 max} {
                dict set wall $key [tcl::mathfunc::$pick [dict get $wall $key] [dict get $candidate $key]]
            }
            lset walls $w $wall
            set joined 1
            break
        }
    }
    if {!$joined} {
        lappend walls [dict create groups [list $candidate] x0 [dict get $candidate x0] y0 [dict get $candidate y0] \
            x1 [dict get $candidate x1] y1 [dict get $candidate y1]]
    }
}
set walls [lsort -real -index 1 [lmap wall $walls {list $wall [dict get $wall y0]}]]
set walls [lmap entry $walls {lindex $entry 0}]

set row_boxes {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend row_boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
proc holds_rows {x0 y0 x1 y1} {
    foreach box $::row_boxes {
        lassign $box a b c d
        if {[overlap $x0 $x1 $a $c] > 0 && [overlap $y0 $y1 $b $d] > 0} {
            return 1
        }
    }
    return 0
}

set letters {A B C D E F G H I J}
set letter_index 0
for {set w 0} {$w < [llength $walls]} {incr w} {
    set wall [lindex $walls $w]
    set groups [lsort -real -index 1 [lmap g [dict get $wall groups] {list $g [dict get $g x0]}]]
    set groups [lmap entry $groups {lindex $entry 0}]
    set levels [tcl::mathfunc::max {*}[lmap g $groups {dict get $g levels}]]
    set wall_letters [lrange $letters $letter_index [expr {$letter_index + $levels - 1}]]
    incr letter_index $levels
    dict set wall name [expr {$levels == 1 ? "row $wall_letters" : "rows [join $wall_letters { and }]"}]
    set gaps {}
    for {set g 1} {$g < [llength $groups]} {incr g} {
        set west [lindex $groups $g-1]
        set east [lindex $groups $g]
        set gap_x0 [dict get $west x1]
        set gap_x1 [dict get $east x0]
        set gap_y0 [expr {max([dict get $west y0], [dict get $east y0])}]
        set gap_y1 [expr {min([dict get $west y1], [dict get $east y1])}]
        if {$gap_x1 - $gap_x0 < 1.0 || $gap_y1 - $gap_y0 < 1.0} continue
        set kind [expr {[holds_rows $gap_x0 $gap_y0 $gap_x1 $gap_y1] ? "gap" : "channel"}]
        lappend gaps [dict create x0 $gap_x0 x1 $gap_x1 y0 $gap_y0 y1 $gap_y1 kind $kind]
    }
    dict set wall groups $groups
    dict set wall gaps $gaps
    # Crossings are taken on the line halfway through the height that every
    # block of the wall shares.
    set shared_y0 [tcl::mathfunc::max {*}[lmap g $groups {dict get $g y0}]]
    set shared_y1 [tcl::mathfunc::min {*}[lmap g $groups {dict get $g y1}]]
    dict set wall middle [expr {$shared_y1 > $shared_y0 ? ($shared_y0 + $shared_y1) / 2.0 : ([dict get $wall y0] + [dict get $wall y1]) / 2.0}]
    lset walls $w $wall
}

# OUTLINE
# The notch is the routing obstruction at the die's northeast corner,
# taken back by the core margin.
set die [$block getDieArea]
set core [$block getCoreArea]
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
set notch ""
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax] && [$box xMin] > [$die xMin]} {
        set notch [list [um [expr {[$box xMin] - ([$core xMin] - [$die xMin])}]] \
            [um [expr {[$box yMin] - ([$core yMin] - [$die yMin])}]] [lindex $core_box 2] [lindex $core_box 3]]
    }
}
if {$notch eq ""} {
    fail "no notch obstruction at the die's northeast corner"
}

# Free height from a wall edge outward over an x range, up to the nearest
# bank, the notch or the core edge.
proc band_span {x0 x1 edge direction} {
    set limit [expr {$direction > 0 ? [lindex $::core_box 3] : [lindex $::core_box 1]}]
    set obstacles [lmap bank $::banks {lrange $bank 1 4}]
    if {$::notch ne ""} {
        lappend obstacles $::notch
    }
    foreach box $obstacles {
        lassign $box a b c d
        if {[overlap $x0 $x1 $a $c] <= 0} continue
        if {$direction > 0 && $b >= $edge - $::tolerance} {
            set limit [expr {min($limit, $b)}]
        } elseif {$direction < 0 && $d <= $edge + $::tolerance} {
            set limit [expr {max($limit, $d)}]
        }
    }
    return [expr {$direction > 0 ? [list $edge $limit] : [list $limit $edge]}]
}

# GEOMETRY REPORT
note ""
note "WALLS AND CHANNELS"
note [format "%-16s %-22s %9s %9s %9s %9s" wall "banks or gap" x0 x1 y0 y1]
foreach wall $walls {
    foreach group [dict get $wall groups] {
        note [format "%-16s %-22s %9.2f %9.2f %9.2f %9.2f" [dict get $wall name] [dict get $group name] \
            [dict get $group x0] [dict get $group x1] [dict get $group y0] [dict get $group y1]]
    }
    foreach gap [dict get $wall gaps] {
        note [format "%-16s %-22s %9.2f %9.2f %9.2f %9.2f" [dict get $wall name] [dict get $gap kind] \
            [dict get $gap x0] [dict get $gap x1] [dict get $gap y0] [dict get $gap y1]]
    }
}

# MOUTHS
set mouths {}
for {set i 0} {$i < [llength $walls]} {incr i} {
    set wall [lindex $walls $i]
    foreach gap [dict get $wall gaps] {
        if {[dict get $gap kind] ne "channel"} continue
        foreach side {south north} direction {-1 1} edge [list [dict get $gap y0] [dict get $gap y1]] {
            set span [band_span [dict get $gap x0] [dict get $gap x1] $edge $direction]
            if {[lindex $span 1] - [lindex $span 0] < 1.0} continue
            lappend mouths [dict create wall $i gap $gap side $side x0 [dict get $gap x0] x1 [dict get $gap x1] \
                y0 [lindex $span 0] y1 [lindex $span 1] edge $edge name "[dict get $wall name] $side"]
        }
    }
}
if {[llength $mouths] == 0} {
    fail "no channel mouth found"
}

# TRACKS
proc layer_tracks {layer_name axis from to} {
    set grid [$::block findTrackGrid [$::tech findLayer $layer_name]]
    if {$grid eq "NULL"} {
        fail "no track grid on $layer_name"
        return {}
    }
    set positions [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
    set from_dbu [expr {$from * $::dbu}]
    set to_dbu [expr {$to * $::dbu}]
    return [lmap position $positions {expr {$position >= $from_dbu && $position < $to_dbu ? $position / double($::dbu) : [continue]}}]
}

# Supply wires on a layer that cross a box, as {low high} across the
# layer's tracks.
proc supply_spans {layer_name axis x0 y0 x1 y1} {
    set spans {}
    foreach net_name {VDD VSS} {
        set net [$::block findNet $net_name]
        if {$net eq "NULL"} continue
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer_name} continue
                set a [um [$wire xMin]]; set b [um [$wire yMin]]; set c [um [$wire xMax]]; set d [um [$wire yMax]]
                if {[overlap $x0 $x1 $a $c] <= 0 || [overlap $y0 $y1 $b $d] <= 0} continue
                lappend spans [expr {$axis eq "x" ? [list $a $c] : [list $b $d]}]
            }
        }
    }
    return $spans
}

# A track is free when a wire of the layer's width on it keeps the layer's
# spacing from every supply wire.
proc free_tracks {tracks layer_name spans} {
    set layer [$::tech findLayer $layer_name]
    set keep [expr {([$layer getWidth] / 2.0 + [$layer getSpacing]) / $::dbu}]
    set free 0
    foreach track $tracks {
        set blocked 0
        foreach span $spans {
            if {$track > [lindex $span 0] - $keep && $track < [lindex $span 1] + $keep} {
                set blocked 1
                break
            }
        }
        if {!$blocked} {
            incr free
        }
    }
    return $free
}

# TopMetal1 tracks at its legal pitch (width plus spacing), from the
# grid's first track, whatever pitch the database holds.
set tm1_layer [$tech findLayer TopMetal1]
set tm1_legal_pitch [expr {([$tm1_layer getWidth] + [$tm1_layer getSpacing]) / double($dbu)}]
set tm1_grid [$block findTrackGrid $tm1_layer]
set tm1_origin [um [lindex [$tm1_grid getGridX] 0]]
set tm1_db_pitch [um [expr {[lindex [$tm1_grid getGridX] 1] - [lindex [$tm1_grid getGridX] 0]}]]
proc legal_tm1_tracks {from to} {
    set first [expr {int(ceil(($from - $::tm1_origin) / $::tm1_legal_pitch))}]
    set tracks {}
    for {set k $first} {$::tm1_origin + $k * $::tm1_legal_pitch < $to} {incr k} {
        lappend tracks [expr {$::tm1_origin + $k * $::tm1_legal_pitch}]
    }
    return $tracks
}
note ""
note [format "TopMetal1 tracks in the database %.2f um apart, legal pitch %.2f um" $tm1_db_pitch $tm1_legal_pitch]

# UNITS
label_units $block
set buffer_pattern {^sg13g2_(buf|inv|dlygate|dlyb|clkbuf|clkinv)}
proc is_repeater {inst} {
    return [regexp $::buffer_pattern [[$inst getMaster] getName]]
}
proc unit_group {inst} {
    set name [$inst getName]
    if {![info exists ::unit_of($name)]} {
        return unlabelled
    }
    set unit $::unit_of($name)
    if {[regexp {^bank[0-9]+$} $unit]} {
        return "bank ports"
    }
    return $unit
}
proc port_group {name} {
    if {[regexp {^(ch[0-3])_(cell|l1)_} $name -> channel]} { return "$channel inputs" }
    if {[regexp {^(ch[0-3])_out_} $name -> channel]} { return "$channel outputs" }
    if {[regexp {^ring_} $name]} { return "ring ports" }
    if {[regexp {^scan_|^test_mode} $name]} { return "scan ports" }
    return "port $name"
}

# Ends of a net: back through repeaters to the first other cell, forward
# through repeaters to every other cell.
proc source_end {net} {
    for {set depth 0} {$depth < 100} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [port_group [$bterm getName]] ""]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                break
            }
        }
        if {$driver eq ""} {
            return [list undriven ""]
        }
        set inst [$driver getInst]
        if {![is_repeater $inst]} {
            return [list [unit_group $inst] $inst]
        }
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return [list [unit_group $inst] $inst]
        }
        set net [$input getNet]
    }
    return [list unlabelled ""]
}
proc load_ends {iterms {depth 0}} {
    set ends {}
    foreach iterm $iterms {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} continue
        if {[is_repeater $inst] && $depth < 100} {
            foreach output [$inst getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                set next [$output getNet]
                set loads [lmap load [$next getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
                lappend ends {*}[load_ends $loads [expr {$depth + 1}]]
                foreach bterm [$next getBTerms] {
                    lappend ends [list [port_group [$bterm getName]] OUTPUT]
                }
            }
        } else {
            lappend ends [list [unit_group $inst] [[$iterm getMTerm] getName]]
        }
    }
    return $ends
}

proc net_class {net source far_ends} {
    set far_units [lsort -unique [lmap end $far_ends {lindex $end 0}]]
    set far_pins [lsort -unique [lmap end $far_ends {lindex $end 1}]]
    if {[$net getSigType] eq "CLOCK" || [lsearch -regexp $far_pins {^(CLK|A_CLK|GATE)$}] >= 0} {
        return clock
    }
    if {$source eq "scan ports" || $far_units eq [list "scan ports"] || ($far_pins ne "" && [llength [lsearch -all -inline -regexp -not $far_pins {^(SCD|SCE)$}]] == 0)} {
        return scan
    }
    if {$source in {core_reset ring_reset} || ($far_pins ne "" && [llength [lsearch -all -inline -regexp -not $far_pins {^(RESET_B|SET_B)$}]] == 0)} {
        return resets
    }
    set ends [concat [list $source] $far_units]
    if {[lsearch -regexp $ends {^(regs|ring_node|ring_pins|ring ports)$}] >= 0} {
        return "register bus"
    }
    set channels_far [lsort -unique [lmap unit $far_units {expr {[regexp {^(ch[0-3])} $unit -> c] ? $c : [continue]}}]]
    set hub_side {hub "bank ports"}
    if {[regexp {^(ch[0-3])} $source -> channel]} {
        if {[llength [lsearch -all -inline -not -regexp $far_units {^(hub|bank ports)$}]] == 0} {
            return "$channel requests"
        }
        if {$channels_far eq $channel} {
            return "$channel engine"
        }
        return "between channels"
    }
    if {$source in $hub_side} {
        if {[llength $channels_far] == 1} {
            return "[lindex $channels_far 0] returns"
        }
        if {[llength $channels_far] > 1} {
            return "returns"
        }
        if {[llength [lsearch -all -inline -not -regexp $far_units {^(hub|bank ports)$}]] == 0} {
            return "hub buses"
        }
    }
    return other
}

# PINS AND GUIDES OF EVERY NET
# A pin's place is its cell's centre, or the pin's own shape on a macro or
# a port.
set vertical_layers {}
set horizontal_layers {}
foreach name {Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    set layer [$tech findLayer $name]
    if {[$layer getDirection] eq "VERTICAL"} {
        lappend vertical_layers $name
    } else {
        lappend horizontal_layers $name
    }
}
set gcell_grid [$block getGCellGrid]
set routed 0
set unrouted {}
set signal_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} continue
        if {[[$inst getMaster] isBlock]} {
            lassign [$iterm getAvgXY] ok x y
            if {!$ok} {
                set box [$inst getBBox]
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
            }
            lappend pins [list [um $x] [um $y] macro $iterm]
        } else {
            set box [$inst getBBox]
            lappend pins [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]] cell $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            set box [$bpin getBBox]
            lappend pins [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]] port $bterm]
            break
        }
    }
    if {[llength $pins] < 2} continue
    set guides [$net getGuides]
    if {[llength $guides] > 0} {
        incr routed
    } else {
        lappend unrouted [$net getName]
    }
    lappend signal_nets [list $net $pins]
}
set stage [expr {$routed > 0 ? "global route" : "placement"}]
note [format "%d signal nets with two or more pins, %d with global-route guides: %s database" [llength $signal_nets] $routed $stage]
if {$stage eq "global route" && [llength $unrouted] > 0} {
    fail "[llength $unrouted] signal nets have no guides (first: [lindex $unrouted 0])"
}
if {$stage eq "global route" && $gcell_grid eq "NULL"} {
    fail "guides but no gcell grid"
}

# SIDES OF EVERY WALL
# South and north of a wall are the half planes below and above it. A
# macro pin inside the wall belongs to the edge it sits on; a cell or port
# level with the wall (beside it, or in a gap with rows) is on neither side.
proc pin_side {wall pin} {
    lassign $pin x y kind
    if {$y < [dict get $wall y0]} { return south }
    if {$y > [dict get $wall y1]} { return north }
    foreach group [dict get $wall groups] {
        if {$x < [dict get $group x0] || $x > [dict get $group x1]} continue
        if {$y < [dict get $group y0]} { return south }
        if {$y > [dict get $group y1]} { return north }
        if {$kind eq "macro"} {
            return [expr {$y - [dict get $group y0] < [dict get $group y1] - $y ? "south" : "north"}]
        }
    }
    return none
}
proc place_of {wall x} {
    foreach group [dict get $wall groups] {
        if {$x >= [dict get $group x0] && $x <= [dict get $group x1]} {
            return "over [dict get $group name]"
        }
    }
    foreach gap [dict get $wall gaps] {
        if {$x > [dict get $gap x0] && $x < [dict get $gap x1]} {
            return [dict get $gap kind]
        }
    }
    return beside
}

set wall_count [llength $walls]
array set pin_crossing {}
set net_index 0
foreach entry $signal_nets {
    lassign $entry net pins
    for {set w 0} {$w < $wall_count} {incr w} {
        set wall [lindex $walls $w]
        set sides {}
        foreach pin $pins {
            dict set sides [pin_side $wall $pin] 1
        }
        if {[dict exists $sides south] && [dict exists $sides north]} {
            set pin_crossing($w,$net_index) 1
        }
    }
    incr net_index
}

# GUIDES ACROSS THE WALLS AND MOUTHS
# Lines run through gcell centres. A net crosses a line in a gcell column
# when its upright guides there reach the gcells on both sides of the
# line; a guide that ends in the gcell on the line is a turn.
array set route_crossing {}
array set mouth_nets {}
array set mouth_cut_use {}
array set tm1_use {}
array set tm1_near {}
if {$stage eq "global route"} {
    set centres_x {}
    set grid_x [$gcell_grid getGridX]
    for {set k 1} {$k < [llength $grid_x]} {incr k} {
        lappend centres_x [expr {([lindex $grid_x $k-1] + [lindex $grid_x $k]) / 2.0}]
    }
    set centres_y {}
    set grid_y [$gcell_grid getGridY]
    for {set k 1} {$k < [llength $grid_y]} {incr k} {
        lappend centres_y [expr {([lindex $grid_y $k-1] + [lindex $grid_y $k]) / 2.0}]
    }
    set gcell_half [expr {([lindex $grid_y 1] - [lindex $grid_y 0]) / 2.0}]
    proc nearest {centres value} {
        set best [lindex $centres 0]
        foreach centre $centres {
            if {abs($centre - $value) < abs($best - $value)} {
                set best $centre
            }
        }
        return $best
    }

    for {set w 0} {$w < $wall_count} {incr w} {
        set wall [lindex $walls $w]
        dict set wall line [nearest $centres_y [expr {[dict get $wall middle] * $dbu}]]
        set groups [dict get $wall groups]
        for {set g 0} {$g < [llength $groups]} {incr g} {
            set group [lindex $groups $g]
            set group_rows {}
            foreach centre $centres_y {
                if {$centre > [dict get $group y0] * $dbu && $centre < [dict get $group y1] * $dbu} {
                    lappend group_rows $centre
                }
            }
            lset groups $g [dict replace $group rows $group_rows]
        }
        dict set wall groups $groups
        lset walls $w $wall
    }
    for {set m 0} {$m < [llength $mouths]} {incr m} {
        set mouth [lindex $mouths $m]
        set gap [dict get $mouth gap]
        # Mouth line: the first gcell row wholly inside the channel.
        set inside {}
        foreach centre $centres_y {
            if {$centre > [dict get $gap y0] * $dbu && $centre < [dict get $gap y1] * $dbu} {
                lappend inside $centre
            }
        }
        dict set mouth line [expr {[dict get $mouth side] eq "south" ? [lindex $inside 1] : [lindex $inside end-1]}]
        dict set mouth cut_west [nearest $centres_x [expr {[dict get $mouth x0] * $dbu}]]
        dict set mouth cut_east [nearest $centres_x [expr {[dict get $mouth x1] * $dbu}]]
        lset mouths $m $mouth
    }

    set net_index 0
    foreach entry $signal_nets {
        set net [lindex $entry 0]
        foreach guide [$net getGuides] {
            set layer [[$guide getLayer] getName]
            set box [$guide getBox]
            set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
            if {$layer in $vertical_layers} {
                set x [expr {($x0 + $x1) / 2.0}]
                for {set w 0} {$w < $wall_count} {incr w} {
                    set wall [lindex $walls $w]
                    set line [dict get $wall line]
                    if {$y0 < $line && $y1 > $line} {
                        set reach($w,$x) [expr {[info exists reach($w,$x)] ? $reach($w,$x) : 0}]
                        if {$y0 < $line - $gcell_half} { set reach($w,$x) [expr {$reach($w,$x) | 1}] }
                        if {$y1 > $line + $gcell_half} { set reach($w,$x) [expr {$reach($w,$x) | 2}] }
                    }
                    if {$layer ne "TopMetal1"} continue
                    if {$y1 <= [dict get $wall y0] * $dbu || $y0 >= [dict get $wall y1] * $dbu} continue
                    set g 0
                    foreach group [dict get $wall groups] {
                        set gx0 [expr {[dict get $group x0] * $dbu}]
                        set gx1 [expr {[dict get $group x1] * $dbu}]
                        if {$x > $gx0 && $x < $gx1} {
                            set window [expr {int(($x - $gx0) / ($window_width * $dbu))}]
                            set over_bank 0
                            foreach row [dict get $group rows] {
                                if {$row > $y0 && $row < $y1} {
                                    incr tm1_use($w,$g,$window,$row)
                                    set over_bank 1
                                }
                            }
                            if {!$over_bank} {
                                incr g
                                continue
                            }
                            foreach gap [dict get $wall gaps] {
                                if {[dict get $gap kind] ne "channel"} continue
                                set distance [expr {max([dict get $gap x0] * $dbu - $x, $x - [dict get $gap x1] * $dbu) / $dbu}]
                                if {$distance < $mouth_clearance} {
                                    set tm1_near($w,$g,[$net getName]) [expr {round($distance)}]
                                }
                            }
                        }
                        incr g
                    }
                }
                for {set m 0} {$m < [llength $mouths]} {incr m} {
                    set mouth [lindex $mouths $m]
                    set line [dict get $mouth line]
                    if {$y0 < $line && $y1 > $line && $x > [dict get $mouth x0] * $dbu && $x < [dict get $mouth x1] * $dbu} {
                        set reach(m$m,$x) [expr {[info exists reach(m$m,$x)] ? $reach(m$m,$x) : 0}]
                        if {$y0 < $line - $gcell_half} { set reach(m$m,$x) [expr {$reach(m$m,$x) | 1}] }
                        if {$y1 > $line + $gcell_half} { set reach(m$m,$x) [expr {$reach(m$m,$x) | 2}] }
                    }
                }
            } elseif {$layer in $horizontal_layers} {
                set y [expr {($y0 + $y1) / 2.0}]
                for {set m 0} {$m < [llength $mouths]} {incr m} {
                    set mouth [lindex $mouths $m]
                    if {$y < [dict get $mouth y0] * $dbu || $y > [dict get $mouth y1] * $dbu} continue
                    foreach cut {cut_west cut_east} {
                        set line [dict get $mouth $cut]
                        if {$x0 < $line && $x1 > $line} {
                            lappend mouth_cut_use($m,$cut,$layer) $net_index
                        }
                    }
                }
            }
        }
        foreach key [array names reach] {
            if {$reach($key) != 3} continue
            lassign [split $key ,] line_key x
            if {[string index $line_key 0] eq "m"} {
                lappend mouth_nets([string range $line_key 1 end],$net_index) $x
            } else {
                set wall [lindex $walls $line_key]
                lappend route_crossing($line_key,$net_index) [list [place_of $wall [expr {$x / $dbu}]] $x]
            }
        }
        array unset reach
        incr net_index
    }
}

# CROSSINGS BY UNIT PAIR
note ""
note "CROSSINGS PER WALL ($stage database)"
note "A net counts under pins when it has pins on both sides, under a place when a guide crosses the wall's middle there."
set wall_nets {}
for {set w 0} {$w < $wall_count} {incr w} {
    set wall [lindex $walls $w]
    set places {}
    foreach group [dict get $wall groups] {
        lappend places "over [dict get $group name]"
    }
    foreach gap [dict get $wall gaps] {
        lappend places [dict get $gap kind]
    }
    lappend places beside
    set places [expr {$stage eq "global route" ? [lsort -unique $places] : {}}]
    array unset pair_count
    array unset class_count
    set indices {}
    foreach key [array names pin_crossing "$w,*"] {
        lappend indices [lindex [split $key ,] 1]
    }
    # A net that only passes beside the wall, with no pins on both sides,
    # is traffic along the open core (the notch strip), not a crossing.
    foreach key [array names route_crossing "$w,*"] {
        set index [lindex [split $key ,] 1]
        if {![info exists pin_crossing($w,$index)]
            && [lsearch -exact -not [lmap crossing $route_crossing($key) {lindex $crossing 0}] beside] < 0} {
            unset route_crossing($key)
            continue
        }
        lappend indices $index
    }
    set indices [lsort -integer -unique $indices]
    set pin_total 0
    set route_total 0
    array unset place_total
    foreach index $indices {
        lassign [lindex $signal_nets $index] net pins
        set source [source_end $net]
        set driver_side none
        foreach pin $pins {
            lassign $pin x y kind object
            if {($kind eq "port" && [$object getIoType] eq "INPUT") || ($kind ne "port" && [$object isOutputSignal])} {
                set driver_side [pin_side $wall $pin]
            }
        }
        set far_iterms {}
        set far_ports {}
        foreach pin $pins {
            lassign $pin x y kind object
            set side [pin_side $wall $pin]
            if {$driver_side ne "none" && ($side eq $driver_side || $side eq "none")} continue
            if {$kind eq "port"} {
                if {[$object getIoType] ne "INPUT"} { lappend far_ports [list [port_group [$object getName]] OUTPUT] }
            } elseif {[$object isInputSignal]} {
                lappend far_iterms $object
            }
        }
        set far_ends [concat [load_ends $far_iterms] $far_ports]
        set class [net_class $net [lindex $source 0] $far_ends]
        set far_units [lsort -unique [lmap end $far_ends {lindex $end 0}]]
        if {[llength $far_units] > 3} {
            set far_units [concat [lrange $far_units 0 2] "+[expr {[llength $far_units] - 3}]"]
        }
        set key [list $class [lindex $source 0] [join $far_units " "]]
        set by_pins [info exists pin_crossing($w,$index)]
        incr pair_count($key,pins) $by_pins
        incr class_count($class,pins) $by_pins
        incr pin_total $by_pins
        if {[info exists route_crossing($w,$index)]} {
            incr route_total
            foreach place [lsort -unique [lmap crossing $route_crossing($w,$index) {lindex $crossing 0}]] {
                incr pair_count($key,$place)
                incr class_count($class,$place)
                incr place_total($place)
            }
        }
        set pair_key($key) 1
        set class_key($class) 1
    }
    dict set wall pin_total $pin_total
    dict set wall route_total $route_total
    dict set wall place_total [array get place_total]
    lset walls $w $wall

    note ""
    note "[dict get $wall name]: $pin_total nets with pins on both sides, $route_total nets whose guides cross"
    set header [format "%-18s %7s" class pins]
    foreach place $places {
        append header [format " %18s" $place]
    }
    note $header
    foreach class [lsort [array names class_key]] {
        set line [format "%-18s %7d" $class [expr {[info exists class_count($class,pins)] ? $class_count($class,pins) : 0}]]
        foreach place $places {
            append line [format " %18d" [expr {[info exists class_count($class,$place)] ? $class_count($class,$place) : 0}]]
        }
        note $line
    }
    set line [format "%-18s %7d" total $pin_total]
    foreach place $places {
        append line [format " %18d" [expr {[info exists place_total($place)] ? $place_total($place) : 0}]]
    }
    note $line
    note ""
    note [format "%-18s %-16s %-44s %6s %s" class from to pins "guides by place"]
    set keys [lsort -dictionary -index 2 [array names pair_key]]
    set keys [lsort -dictionary -index 1 $keys]
    foreach key [lsort -dictionary -index 0 $keys] {
        set routed_places {}
        foreach place $places {
            if {[info exists pair_count($key,$place)]} {
                lappend routed_places "$place $pair_count($key,$place)"
            }
        }
        lassign $key class from to
        note [format "%-18s %-16s %-44s %6d %s" $class $from $to $pair_count($key,pins) [join $routed_places ", "]]
    }
    array unset pair_key
    array unset class_key
    if {$pin_total == 0 && [llength [lsearch -all -exact [lmap gap [dict get $wall gaps] {dict get $gap kind}] channel]] > 0} {
        fail "[dict get $wall name]: no net counted across a wall with a channel"
    }
}

# PLANNED CROSSINGS AT PLACEMENT
# Without guides every net with pins on both sides of a wall is taken
# through the passage nearest the mean x of its pins: a channel, a gap, or
# the open core beside the wall's end (the notch strip beside row D).
array set planned {}
array set planned_beside {}
for {set w 0} {$w < $wall_count} {incr w} {
    set wall [lindex $walls $w]
    set middle [dict get $wall middle]
    set core_x0 [lindex $core_box 0]
    set core_x1 [expr {$notch ne "" && $middle > [lindex $notch 1] ? [lindex $notch 0] : [lindex $core_box 2]}]
    set passages [lmap gap [dict get $wall gaps] {list [dict get $gap x0] [dict get $gap x1] [dict get $gap kind]}]
    if {[dict get $wall x0] - $core_x0 > 1.0} {
        lappend passages [list $core_x0 [dict get $wall x0] beside]
    }
    if {$core_x1 - [dict get $wall x1] > 1.0} {
        lappend passages [list [dict get $wall x1] $core_x1 beside]
    }
    if {[llength $passages] == 0} continue
    foreach key [array names pin_crossing "$w,*"] {
        set index [lindex [split $key ,] 1]
        set pins [lindex $signal_nets $index 1]
        set mean [expr {[tcl::mathop::+ {*}[lmap pin $pins {lindex $pin 0}]] / double([llength $pins])}]
        set best ""
        foreach passage $passages {
            lassign $passage x0 x1 kind
            set distance [expr {max(0.0, $x0 - $mean, $mean - $x1)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $passage
                set best_distance $distance
            }
        }
        lassign $best x0 x1 kind
        if {$kind eq "channel"} {
            incr planned($w,[format %.3f $x0])
        } else {
            incr planned_beside($w)
        }
    }
}

# Placed density round a mouth: cell area over row area, in the band
# within 200 um of the mouth's sides.
proc placed_density {x0 y0 x1 y1} {
    set row_area 0.0
    foreach box $::row_boxes {
        lassign $box a b c d
        set row_area [expr {$row_area + [overlap $x0 $x1 $a $c] * [overlap $y0 $y1 $b $d]}]
    }
    set cell_area 0.0
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}
            || [string match *fill* [$master getName]] || [string match *decap* [$master getName]]} continue
        set box [$inst getBBox]
        set cx [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
        set cy [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
        if {$cx < $x0 || $cx > $x1 || $cy < $y0 || $cy > $y1} continue
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}]
    }
    return [expr {$row_area > 0 ? $cell_area / $row_area : 0.0}]
}

# MOUTHS
note ""
note "MOUTHS: nets through the mouth against the Metal3 and Metal5 tracks across the band, less the cells' use; budget [expr {round(100 * $budget_share)}]% of the rest"
note [format "%-22s %8s %8s %7s %7s %8s %8s %7s %7s %7s %6s" mouth band_um Metal3 Metal5 density "use(pl)" "use(gr)" left budget nets result]
set mouth_rows {}
for {set m 0} {$m < [llength $mouths]} {incr m} {
    set mouth [lindex $mouths $m]
    lassign [list [dict get $mouth x0] [dict get $mouth y0] [dict get $mouth x1] [dict get $mouth y1]] x0 y0 x1 y1
    set tracks 0
    foreach layer {Metal3 Metal5} {
        set free [free_tracks [layer_tracks $layer y $y0 $y1] $layer [supply_spans $layer y $x0 $y0 $x1 $y1]]
        dict set mouth $layer $free
        incr tracks $free
    }
    set density [placed_density [expr {$x0 - 200.0}] $y0 [expr {$x1 + 200.0}] $y1]
    set use_placed [expr {round($density * $tracks)}]
    set route_use ""
    set through {}
    foreach key [array names mouth_nets "$m,*"] {
        lappend through [lindex [split $key ,] 1]
    }
    if {$stage eq "global route"} {
        set route_use 0
        foreach cut {cut_west cut_east} {
            set used 0
            foreach layer {Metal3 Metal5} {
                if {![info exists mouth_cut_use($m,$cut,$layer)]} continue
                foreach index $mouth_cut_use($m,$cut,$layer) {
                    if {![info exists mouth_nets($m,$index)]} {
                        incr used
                    }
                }
            }
            set route_use [expr {max($route_use, $used)}]
        }
        set demand [llength $through]
        set use $route_use
    } else {
        set demand [expr {[info exists planned([dict get $mouth wall],[format %.3f $x0])] ? $planned([dict get $mouth wall],[format %.3f $x0]) : 0}]
        set use $use_placed
    }
    set left [expr {$tracks - $use}]
    set budget [expr {max(0, int(floor($budget_share * $left)))}]
    set result [expr {$demand <= $budget ? "pass" : "FAIL"}]
    if {$demand == 0} {
        set result FAIL
        fail "mouth [dict get $mouth name]: no net counted"
    } elseif {$demand > $budget} {
        fail "mouth [dict get $mouth name]: $demand nets against a budget of $budget"
    }
    note [format "%-22s %8.1f %8d %7d %6.1f%% %8d %8s %7d %7d %7d %6s" [dict get $mouth name] [expr {$y1 - $y0}] \
        [dict get $mouth Metal3] [dict get $mouth Metal5] [expr {100 * $density}] $use_placed $route_use $left $budget $demand $result]
    lset mouths $m $mouth
}
note "use(pl) is the placed density round the mouth applied to its tracks; use(gr) is the global route's Metal3 and Metal5 guides of other nets across the band at the mouth's worse side."
note "The gate takes use(gr) on a global-route database and use(pl) on a placed one."

# CHANNELS
note ""
note "CHANNELS: wires through the channel against its upright tracks (Metal2, Metal4, TopMetal1 at its legal pitch); budget [expr {round(100 * $budget_share)}]%"
note [format "%-16s %9s %9s %8s %8s %9s %7s %7s %6s" wall x0 x1 Metal2 Metal4 TopMetal1 budget wires result]
for {set w 0} {$w < $wall_count} {incr w} {
    set wall [lindex $walls $w]
    foreach gap [dict get $wall gaps] {
        if {[dict get $gap kind] ne "channel"} continue
        lassign [list [dict get $gap x0] [dict get $gap y0] [dict get $gap x1] [dict get $gap y1]] x0 y0 x1 y1
        set counts {}
        foreach layer {Metal2 Metal4 TopMetal1} {
            set tracks [expr {$layer eq "TopMetal1" ? [legal_tm1_tracks $x0 $x1] : [layer_tracks $layer x $x0 $x1]}]
            lappend counts [free_tracks $tracks $layer [supply_spans $layer x $x0 $y0 $x1 $y1]]
        }
        set budget [expr {int(floor($budget_share * [tcl::mathop::+ {*}$counts]))}]
        if {$stage eq "global route"} {
            set wires 0
            foreach key [array names route_crossing "$w,*"] {
                foreach crossing $route_crossing($key) {
                    set x [expr {[lindex $crossing 1] / $dbu}]
                    if {$x > $x0 && $x < $x1} {
                        incr wires
                    }
                }
            }
        } else {
            set wires [expr {[info exists planned($w,[format %.3f $x0])] ? $planned($w,[format %.3f $x0]) : 0}]
        }
        set result [expr {$wires > 0 && $wires <= $budget ? "pass" : "FAIL"}]
        if {$wires == 0} {
            fail "channel through [dict get $wall name]: no wire counted"
        } elseif {$wires > $budget} {
            fail "channel through [dict get $wall name]: $wires wires against a budget of $budget"
        }
        note [format "%-16s %9.2f %9.2f %8d %8d %9d %7d %7d %6s" [dict get $wall name] $x0 $x1 {*}$counts $budget $wires $result]
    }
}
if {$stage eq "placement"} {
    foreach key [lsort [array names planned_beside]] {
        note "[dict get [lindex $walls $key] name]: $planned_beside($key) nets planned beside the wall or through a gap with rows, outside any budget"
    }
}

# TOPMETAL1 OVER THE BANKS
# Wires in a window are the most guides over any one gcell row of the wall.
note ""
if {$stage eq "global route"} {
    note "TOPMETAL1 OVER THE BANKS: wires per [expr {round($window_width)}] um window against the legal tracks clear of the supply stripes; budget [expr {round(100 * $tm1_share)}]%, and none within [expr {round($mouth_clearance)}] um of a mouth"
    note [format "%-16s %-20s %9s %9s %6s %7s %6s %-10s" wall banks x0 x1 tracks budget wires result]
    set window_summary {}
    for {set w 0} {$w < $wall_count} {incr w} {
        set wall [lindex $walls $w]
        set over 0
        set windows 0
        set worst 0
        set g 0
        foreach group [dict get $wall groups] {
            set stripes [supply_spans TopMetal1 x [dict get $group x0] [dict get $group y0] [dict get $group x1] [dict get $group y1]]
            for {set k 0} {[dict get $group x0] + $k * $window_width < [dict get $group x1] - $tolerance} {incr k} {
                set wx0 [expr {[dict get $group x0] + $k * $window_width}]
                set wx1 [expr {min($wx0 + $window_width, [dict get $group x1])}]
                set tracks [free_tracks [legal_tm1_tracks $wx0 $wx1] TopMetal1 $stripes]
                set budget [expr {int(floor($tm1_share * $tracks))}]
                set wires 0
                foreach key [array names tm1_use "$w,$g,$k,*"] {
                    set wires [expr {max($wires, $tm1_use($key))}]
                }
                set result [expr {$wires <= $budget ? "pass" : "FAIL"}]
                incr windows
                set worst [expr {max($worst, $wires)}]
                if {$wires > $budget} {
                    incr over
                    fail [format "TopMetal1 over %s, %s, x %.0f to %.0f um: %d wires against a budget of %d" \
                        [dict get $wall name] [dict get $group name] $wx0 $wx1 $wires $budget]
                }
                note [format "%-16s %-20s %9.2f %9.2f %6d %7d %6d %-10s" [dict get $wall name] [dict get $group name] $wx0 $wx1 $tracks $budget $wires $result]
            }
            incr g
        }
        set near [lsort [lmap key [array names tm1_near "$w,*"] {lindex [split $key ,] 2}]]
        if {[llength $near] > 0} {
            fail "TopMetal1 over [dict get $wall name]: [llength $near] nets within [expr {round($mouth_clearance)}] um of a mouth"
        }
        lappend window_summary [format "%-16s %8d %8d %8d %10d" [dict get $wall name] $windows $over $worst [llength $near]]
    }
    note ""
    note [format "%-16s %8s %8s %8s %10s" wall windows over worst "near mouth"]
    foreach line $window_summary {
        note $line
    }
} else {
    note "TOPMETAL1 OVER THE BANKS: not measured, the database holds no global route"
}

# GATE
note ""
note [format "run time %.1f s" [expr {([clock milliseconds] - $start_time) / 1000.0}]]
if {[llength $failures] > 0} {
    note "GATE FAIL ($stage database, [llength $failures] findings)"
    foreach failure $failures {
        note "  $failure"
    }
    close $report
    exit 1
}
note [expr {$stage eq "global route" ? "GATE PASS" : "GATE PASS (placement: mouths and channels on the planned crossings, TopMetal1 not measured)"}]
close $report
exit 0
