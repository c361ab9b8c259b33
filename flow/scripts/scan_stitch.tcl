# Stitches eight scan chains by placement: chains 0 to 6 on clk_core and
# chain 7 on clk_ring, so no chain crosses a domain and none needs a lockup.

set scan_en_net [[$block findBTerm scan_en] getNet]
set bin [expr {round(150.0 * $dbu)}]
set core_chains 7

# A flop whose output feeds only the data pin of one other flop (a
# synchronizer's first stage, for one) is kept just ahead of that flop, so
# its output still feeds nothing else and no chain ends on it.
proc scan_strings {flops} {
    set member {}
    foreach flop $flops {
        dict set member [$flop getName] $flop
    }
    set next {}
    set has_previous {}
    foreach flop $flops {
        set net [[$flop findITerm Q] getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            lappend loads $iterm
        }
        if {[llength $loads] != 1} continue
        set load [lindex $loads 0]
        set target [$load getInst]
        if {[[$load getMTerm] getName] ne "D" || ![dict exists $member [$target getName]]} continue
        dict set next [$flop getName] $target
        dict set has_previous [$target getName] 1
    }
    set strings {}
    foreach flop $flops {
        if {[dict exists $has_previous [$flop getName]]} continue
        set string [list $flop]
        set name [$flop getName]
        while {[dict exists $next $name]} {
            set flop [dict get $next $name]
            lappend string $flop
            set name [$flop getName]
        }
        lappend strings $string
    }
    return $strings
}

# Strings are ordered along a serpentine over 150 um bins, rows from south
# to north, then cut into chains of nearly equal length.
proc serpentine_order {strings bin} {
    set keyed {}
    foreach string $strings {
        lassign [[lindex $string 0] getLocation] x y
        set row [expr {$y / $bin}]
        set column [expr {$x / $bin}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $string]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $entry 2]
    }
    return $ordered
}

proc connect_iterm {iterm net} {
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

proc stitch_chain {block index flops scan_en_net} {
    set previous_net [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach flop $flops {
        connect_iterm [$flop findITerm SCD] $previous_net
        connect_iterm [$flop findITerm SCE] $scan_en_net
        set previous_net [[$flop findITerm Q] getNet]
    }
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set old_net [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous_net
    foreach iterm [$old_net getITerms] {
        set driver [$iterm getInst]
        if {[[$driver getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} {
            odb::dbInst_destroy $driver
        }
    }
    if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
        odb::dbNet_destroy $old_net
    }
}

# DOMAINS
set domain_flops {}
foreach clock {clk_core clk_ring} {
    set flops {}
    foreach cell [all_registers -clock $clock -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    dict set domain_flops $clock $flops
}
set scan_total 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        incr scan_total
    }
}
set core_count [llength [dict get $domain_flops clk_core]]
set ring_count [llength [dict get $domain_flops clk_ring]]
if {$core_count + $ring_count != $scan_total} {
    error "scan flops: $scan_total in all, $core_count on clk_core and $ring_count on clk_ring"
}

# CHAINS
set core_strings [serpentine_order [scan_strings [dict get $domain_flops clk_core]] $bin]
set chain_length [expr {int(ceil($core_count / double($core_chains)))}]
set chain 0
set members {}
foreach string $core_strings {
    if {[llength $members] >= $chain_length && $chain < $core_chains - 1} {
        stitch_chain $block $chain $members $scan_en_net
        puts "scan chain $chain: [llength $members] flops on clk_core"
        incr chain
        set members {}
    }
    lappend members {*}$string
}
stitch_chain $block $chain $members $scan_en_net
puts "scan chain $chain: [llength $members] flops on clk_core"

set ring_flops {}
foreach string [serpentine_order [scan_strings [dict get $domain_flops clk_ring]] $bin] {
    lappend ring_flops {*}$string
}
stitch_chain $block 7 $ring_flops $scan_en_net
puts "scan chain 7: [llength $ring_flops] flops on clk_ring"
