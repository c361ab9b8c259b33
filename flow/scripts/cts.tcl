set stage_input $::env(FLOW_BUILD)/7_place.odb
set clock_tree_built 0
source [file dirname [info script]]/corners.tcl
set reports $build/reports

# SRAM CLOCK PINS
# The SRAM clock pins leave clk_core before the tree is built, and each is
# then hung on the tree net nearby whose arrival is closest to 0.9 ns ahead
# of its bank-port registers. The tree builder ignores set_clock_latency.
unset_clock_latency [get_pins */A_CLK]
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        set iterm [$inst findITerm A_CLK]
        lappend sram_clock_pins $iterm
        $iterm disconnect
    }
}
puts "SRAM clock pins taken off clk_core: [llength $sram_clock_pins]"

# REGISTER TREES
# Liberty limits every pin to a fanout of 8, clock nets too.
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -distance_between_buffers 100 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -root_buf sg13g2_buf_16 -apply_ndr none -repair_clock_nets -dont_use_dummy_load -balance_levels
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::find_timing 1

# SRAM TAPS
# A tap is a clk_core tree buffer with a free fanout slot, within 900 um of
# the SRAM clock pin. Near band S only leaf buffers are close by, so the
# trunk buffers further off are taken and the long wire is buffered later.
# About 0.8 ps per um is allowed for the wire and its repeaters.
set lead_target 0.9
set port_net [[$block findBTerm clk_core] getNet]
set port_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set taps {}
foreach inst [$block getInsts] {
    if {[string match clkbuf*clk_core* [$inst getName]]} {
        set net [[$inst findITerm X] getNet]
        if {[llength [$net getITerms]] <= 8} {
            lappend taps $inst
        }
    }
}
puts "tree buffers with a free fanout slot: [llength $taps]"
foreach iterm $sram_clock_pins {
    set sram [$iterm getInst]
    regexp {g_bank\\?\[([0-9]+)\\?\]} [$sram getName] -> bank
    set register_time 0.0
    set registers [get_pins u_mem_hub.g_bank?$bank?.u_port.*/CLK]
    foreach pin $registers {
        set register_time [expr {$register_time + [clock_arrival $pin slow]}]
    }
    set wanted [expr {$register_time / [llength $registers] - $lead_target}]
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set best ""
    foreach tap $taps {
        set box [$tap getBBox]
        set distance [expr {(abs([$box xMin] - $pin_x) + abs([$box yMin] - $pin_y)) / double($dbu)}]
        if {$distance > 900.0} continue
        set time [expr {[clock_arrival [get_pins [$tap getName]/X] slow] + 0.0008 * $distance}]
        set error [expr {abs($time - $wanted)}]
        if {$best eq "" || $error < $best_error} {
            set best $tap
            set best_error $error
        }
    }
    if {$best eq "" || $best_error > 0.15} {
        lappend south_pins $iterm
        lappend south_wanted $wanted
        puts [format "bank %2d clock from the south branch" $bank]
        continue
    }
    $iterm connect [[$best findITerm X] getNet]
    set taps [lsearch -all -inline -not -exact $taps $best]
    puts [format "bank %2d clock from %s (%.3f ns from the wanted arrival)" $bank [$best getName] $best_error]
}

# SOUTH BRANCH
# The tree reaches band S from its root in the middle of the die, so no
# buffer there is early enough. Those SRAMs get a branch of their own from
# the port, delayed by delay cells until it arrives 0.9 ns ahead.
if {[info exists south_pins]} {
    set south_net [odb::dbNet_create $block sram_clock_south]
    $south_net setSigType CLOCK
    set south_root [odb::dbInst_create $block [$db findMaster sg13g2_buf_16] sram_clock_south_root]
    [$south_root findITerm A] connect $port_net
    [$south_root findITerm X] connect $south_net
    set south_y 0
    foreach iterm $south_pins {
        $iterm connect $south_net
        set south_y [expr {$south_y + [[$iterm getBBox] yMin] / [llength $south_pins]}]
    }
    $south_root setLocation [$port_box xMin] [expr {int($south_y)}]
    $south_root setPlacementStatus PLACED
}
# Only the new SRAM nets are longer than the tree builder's own wire limit,
# so they alone get repeaters. A shorter limit rebuffers the trunks unevenly.
estimate_parasitics -placement
repair_clock_nets
estimate_parasitics -placement

proc delay_cell {delay} {
    foreach {cell least} {sg13g2_dlygate4sd3_1 0.6 sg13g2_dlygate4sd2_1 0.35 sg13g2_dlygate4sd1_1 0.2} {
        if {$delay > $least} { return $cell }
    }
    return sg13g2_buf_4
}
if {[info exists south_pins]} {
    set wanted [expr {[tcl::mathop::+ {*}$south_wanted] / [llength $south_wanted]}]
    set south_sram_pins {}
    foreach iterm $south_pins {
        lappend south_sram_pins [get_pins "[[$iterm getInst] getName]/A_CLK"]
    }
    for {set trims 0} {$trims < 12} {incr trims} {
        sta::find_timing 1
        set arrival 0.0
        foreach pin $south_sram_pins {
            set arrival [expr {$arrival + [clock_arrival $pin slow] / [llength $south_sram_pins]}]
        }
        puts [format "south branch arrival %.3f ns, wanted %.3f ns" $arrival $wanted]
        if {$wanted - $arrival < 0.1} break
        set box [$south_root getBBox]
        insert_buffer -buffer_cell [delay_cell [expr {$wanted - $arrival}]] -load_pins [get_pins sram_clock_south_root/A] \
            -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
            -buffer_name south_delay -net_name south_delay
        estimate_parasitics -placement
    }
}

# TIMING WITH THE TREE
set ::clock_tree_built 1
read_sdc $root/flow/constraints/tifb.sdc
read_sdc $root/flow/constraints/tifb_scan.sdc
estimate_parasitics -placement
set clock_report $reports/clock_cts_before_repair.txt
source [file dirname [info script]]/clock_report.tcl

set before_repair [corner_summary]
puts $before_repair

# The tree is kept, so that repair can be rerun on its own.
write_db $build/8_cts_tree.odb

# REPAIR
# Hold is repaired at both corners first. Setup is repaired by sizing alone,
# because most of its misses come from the tree's own skew, and buffering
# them did not finish in 15 minutes. Legalization moves the hold buffers,
# so hold is repaired once more after it. A hold margin of 0.03 ns was used
# up by sign-off's extraction on an earlier block.
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 10
repair_timing -setup -repair_tns 100 -sequence "sizeup,swap"
detailed_placement
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 10
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
set summary [open $reports/timing_cts.txt w]
puts $summary "before repair\n$before_repair\nafter repair\n[corner_summary]"
close $summary
set clock_report $reports/clock_cts.txt
source [file dirname [info script]]/clock_report.tcl

write_db $build/8_cts.odb.tmp
file rename -force $build/8_cts.odb.tmp $build/8_cts.odb
