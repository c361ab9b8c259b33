set stage_input $::env(FLOW_BUILD)/7_place.odb
set clock_tree_built 0
source [file dirname [info script]]/corners.tcl
set reports $build/reports

# SRAM CLOCK PINS
# The SRAM clock pins leave clk_core before the tree is built and are hung on
# it afterwards, 0.9 ns ahead of their bank-port registers. The tree builder
# ignores set_clock_latency.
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

# BANDS
# Sinks are grouped by the band that holds them. Band S lies below row B,
# band N between row C and row D, and band W (with the notch strip) above.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        regexp {bank\\?\[([0-9]+)\\?\]} [$inst getName] -> bank
        set bank_box($bank) [$inst getBBox]
    }
}
set band_s_top [tcl::mathfunc::min {*}[lmap bank {4 5 6 7} {$bank_box($bank) yMin}]]
# Band S's top is taken for each pair of rows B and C, since either pair
# may stand higher.
set west_pair_east [$bank_box(5) xMax]
set band_s_top_east [tcl::mathfunc::min {*}[lmap bank {6 7} {$bank_box($bank) yMin}]]
set band_n_bottom [tcl::mathfunc::max {*}[lmap bank {8 9 10 11} {$bank_box($bank) yMax}]]
set band_w_bottom [tcl::mathfunc::min {*}[lmap bank {12 13} {$bank_box($bank) yMin}]]
set row_a_top [tcl::mathfunc::max {*}[lmap bank {0 1 2 3} {$bank_box($bank) yMax}]]
set band_w_top [tcl::mathfunc::min {*}[lmap bank {14 15} {$bank_box($bank) yMin}]]
set row_d_top [tcl::mathfunc::max {*}[lmap bank {12 13} {$bank_box($bank) yMax}]]
proc band_of {x y} {
    set top [expr {$x < $::west_pair_east ? $::band_s_top : $::band_s_top_east}]
    if {$y < $top} { return south }
    if {$y < $::band_w_bottom} { return north }
    return west
}

# TRUNK
# Built over the whole L, the tree put its branch points where the macro rows
# left room, so band S was fed from band N across rows B and C and its
# registers came up to 0.8 ns late. Each band therefore gets a tree of its
# own below a tap. A trunk of 16x buffers runs from the pin through the row A
# gap, band S, the channel through rows B and C and the notch strip, and
# feeds the taps. Delay cells ahead of the early taps balance the bands.
set port_net [[$block findBTerm clk_core] getNet]
set port_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set trunk_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set buffer_master [$db findMaster sg13g2_buf_16]
# The buffer is named after the net it drives, with a suffix, because
# Verilog keeps instances and nets in one name space.
proc trunk_buffer {name input_net y} {
    set inst [odb::dbInst_create $::block $::buffer_master ${name}_buffer]
    [$inst findITerm A] connect $input_net
    set net [odb::dbNet_create $::block $name]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    $inst setLocation $::trunk_x [expr {int($y)}]
    $inst setPlacementStatus PLACED
    return $net
}
set trunk_root [trunk_buffer clk_core_trunk_root $port_net [expr {30 * $dbu}]]
set trunk_south [trunk_buffer clk_core_trunk_south $trunk_root [expr {$band_s_top - 30 * $dbu}]]
set trunk_north [trunk_buffer clk_core_trunk_north $trunk_south [expr {$band_n_bottom + 30 * $dbu}]]
set trunk_strip [trunk_buffer clk_core_trunk_strip $trunk_north [expr {$row_d_top - 30 * $dbu}]]
set band_net(south) [trunk_buffer clk_core_south $trunk_root [expr {($row_a_top + $band_s_top) / 2}]]
set band_net(north) [trunk_buffer clk_core_north $trunk_north [expr {$band_n_bottom + 60 * $dbu}]]
set band_net(west) [trunk_buffer clk_core_west $trunk_strip [expr {($row_d_top + $band_w_top) / 2}]]

foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {[string match clk_core_trunk_root_buffer [$inst getName]]} continue
    set box [$inst getBBox]
    set band [band_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    $iterm disconnect
    $iterm connect $band_net($band)
    dict incr band_sinks $band
}
puts "clk_core sinks by band: $band_sinks"

# CLOCK GATES BY BAND
# A shadow-register table can be placed across two bands, and one gate then
# drives a subtree from one band over the bank rows into the other (252 ps
# of clock slew at channel 2's table). Each band with leaves of a gate gets a
# copy of the gate, fed from that band's net and placed among its leaves.
set gate_copies 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set gate_box [$inst getBBox]
    set gate_band [band_of [expr {([$gate_box xMin] + [$gate_box xMax]) / 2}] [expr {([$gate_box yMin] + [$gate_box yMax]) / 2}]]
    set leaves [dict create]
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set box [[$iterm getInst] getBBox]
        dict lappend leaves [band_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] $iterm
    }
    if {![dict exists $leaves $gate_band]} {
        set gate_band [lindex [dict keys $leaves] 0]
        set first [[lindex [dict get $leaves $gate_band] 0] getInst]
        [$inst findITerm CLK] disconnect
        [$inst findITerm CLK] connect $band_net($gate_band)
        $inst setLocation {*}[$first getLocation]
        puts "clock gate [$inst getName] moved to band $gate_band"
    }
    dict for {band iterms} $leaves {
        if {$band eq $gate_band} continue
        set name [$inst getName]_$band
        set copy [odb::dbInst_create $block [$inst getMaster] $name]
        foreach pin {GATE SCE} {
            [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
        }
        [$copy findITerm CLK] connect $band_net($band)
        set net [odb::dbNet_create $block ${name}_gclk]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        set sum_x 0
        set sum_y 0
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $net
            set box [[$iterm getInst] getBBox]
            incr sum_x [$box xMin]
            incr sum_y [$box yMin]
        }
        $copy setLocation [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
        $copy setPlacementStatus PLACED
        incr gate_copies
        puts "clock gate $name: [llength $iterms] leaves in band $band"
    }
}
puts "clock gates copied into a second band: $gate_copies"
detailed_placement

# REGISTER TREES
# Liberty limits every pin to a fanout of 8, clock nets too. Each band net,
# each gated shadow-register clock and clk_ring get a tree.
set tree_nets [list [$band_net(south) getName] [$band_net(north) getName] [$band_net(west) getName]]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
lappend tree_nets [[[$block findBTerm clk_ring] getNet] getName]
clock_tree_synthesis -clk_nets $tree_nets -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -distance_between_buffers 100 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -root_buf sg13g2_buf_16 -apply_ndr none -repair_clock_nets -dont_use_dummy_load -balance_levels -obstruction_aware
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::find_timing 1

proc delay_cell {delay} {
    foreach {cell least} {sg13g2_dlygate4sd3_1 0.6 sg13g2_dlygate4sd2_1 0.35 sg13g2_dlygate4sd1_1 0.2} {
        if {$delay > $least} { return $cell }
    }
    return sg13g2_buf_4
}

# Mean slow arrival at the registers of one band.
proc band_mean {band} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock clk_core -clock_pins] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        set box [$inst getBBox]
        if {[band_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] ne $band} continue
        if {[[$inst getMaster] getName] eq $::sram_master} continue
        set sum [expr {$sum + [clock_arrival $pin slow]}]
        incr count
    }
    return [expr {$sum / $count}]
}

# SRAM TAPS
# Each SRAM clock pin is hung on the tree buffer of its port registers' band,
# within 1400 um, whose arrival is latest while still ahead of the wanted
# time, 0.9 ns before the mean of those registers. Delay cells at the pin then
# trim it to within 0.08 ns. About 0.8 ps per um is allowed for the wire. The
# taps come before the bands are balanced, so that the SRAMs move with their
# band's registers.
set lead_target 0.9
set taps {}
foreach inst [$block getInsts] {
    if {[string match clkbuf*clk_core_* [$inst getName]] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set net [[$inst findITerm X] getNet]
        if {[llength [$net getITerms]] <= 8} {
            lappend taps $inst
        }
    }
}
puts "clk_core buffers with a free fanout slot: [llength $taps]"
foreach iterm $sram_clock_pins {
    set sram [$iterm getInst]
    regexp {g_bank\\?\[([0-9]+)\\?\]} [$sram getName] -> bank
    set register_time 0.0
    set register_x 0.0
    set register_y 0.0
    set registers [get_pins u_mem_hub.g_bank?$bank?.u_port.*/CLK]
    foreach pin $registers {
        set register_time [expr {$register_time + [clock_arrival $pin slow]}]
        set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
        set register_x [expr {$register_x + [$box xMin] / double([llength $registers])}]
        set register_y [expr {$register_y + [$box yMin] / double([llength $registers])}]
    }
    set band [band_of $register_x $register_y]
    set wanted($bank) [expr {$register_time / [llength $registers] - $lead_target}]
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set best ""
    set earliest ""
    foreach tap $taps {
        set box [$tap getBBox]
        set distance [expr {(abs([$box xMin] - $pin_x) + abs([$box yMin] - $pin_y)) / double($dbu)}]
        if {$distance > 1400.0 || [band_of [$box xMin] [$box yMin]] ne $band} continue
        set time [expr {[clock_arrival [get_pins [$tap getName]/X] slow] + 0.0008 * $distance}]
        if {$earliest eq "" || $time < $earliest_time} {
            set earliest $tap
            set earliest_time $time
        }
        if {$time > $wanted($bank) + 0.05} continue
        if {$best eq "" || $time > $best_time} {
            set best $tap
            set best_time $time
        }
    }
    if {$best eq ""} {
        puts [format "bank %2d: no buffer is early enough, the earliest arrives %.3f ns late" $bank [expr {$earliest_time - $wanted($bank)}]]
        set best $earliest
        set best_time $earliest_time
    }
    $iterm connect [[$best findITerm X] getNet]
    set taps [lsearch -all -inline -not -exact $taps $best]
    puts [format "bank %2d clock from %s (estimated %.3f ns, wanted %.3f ns)" $bank [$best getName] $best_time $wanted($bank)]
}
estimate_parasitics -placement
repair_clock_nets
estimate_parasitics -placement

foreach iterm $sram_clock_pins {
    set sram [$iterm getInst]
    regexp {g_bank\\?\[([0-9]+)\\?\]} [$sram getName] -> bank
    set pin [get_pins "[$sram getName]/A_CLK"]
    set box [$iterm getBBox]
    for {set trims 0} {$trims < 8} {incr trims} {
        sta::find_timing 1
        set arrival [clock_arrival $pin slow]
        if {$wanted($bank) - $arrival < 0.08} break
        insert_buffer -buffer_cell [delay_cell [expr {$wanted($bank) - $arrival}]] -load_pins $pin \
            -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu) - 5.0}]] \
            -buffer_name sram_clock_delay_buffer -net_name sram_clock_delay
        estimate_parasitics -placement
    }
    puts [format "bank %2d SRAM clock arrival %.3f ns, wanted %.3f ns" $bank $arrival $wanted($bank)]
}
detailed_placement

# BAND BALANCE
foreach band {south north west} {
    set band_arrival($band) [band_mean $band]
    puts [format "band %-5s mean register arrival %.3f ns" $band $band_arrival($band)]
}
set latest [tcl::mathfunc::max $band_arrival(south) $band_arrival(north) $band_arrival(west)]
foreach band {south north west} {
    for {set trims 0} {$trims < 8} {incr trims} {
        set short [expr {$latest - $band_arrival($band)}]
        if {$short < 0.08} break
        set tap [$block findInst clk_core_${band}_buffer]
        set box [$tap getBBox]
        insert_buffer -buffer_cell [delay_cell $short] -load_pins [get_pins clk_core_${band}_buffer/A] \
            -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
            -buffer_name clk_core_${band}_delay_buffer -net_name clk_core_${band}_delay
        estimate_parasitics -placement
        sta::find_timing 1
        set band_arrival($band) [band_mean $band]
        puts [format "band %-5s mean register arrival %.3f ns after a delay cell" $band $band_arrival($band)]
    }
}
detailed_placement
estimate_parasitics -placement
sta::find_timing 1

# GATED BRANCHES
# Each shadow-register gate hangs near the top of its band's tree, and the
# tree builder does not balance the gate's subtree against the band's: in
# the sixth pass the shadow registers clocked 1.3 ns before their band's
# mean, and three of them are port registers (sign-off port skew 1.27 ns
# against 0.5). Delay cells ahead of each gate bring its registers' mean
# to within 0.08 ns of the band's.
set register_pins [dict create]
foreach pin [all_registers -clock clk_core -clock_pins] {
    dict set register_pins [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] $pin
}

proc gate_leaves {net} {
    set leaves {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[dict exists $::register_pins [$inst getName]]} {
            lappend leaves [dict get $::register_pins [$inst getName]]
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend leaves {*}[gate_leaves [$output getNet]]
            }
        }
    }
    return $leaves
}

proc leaves_mean {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [clock_arrival $pin slow]}]
    }
    return [expr {$sum / [llength $pins]}]
}

foreach gate [$block getInsts] {
    if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set box [$gate getBBox]
    set band [band_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    set leaves [gate_leaves [[$gate findITerm GCLK] getNet]]
    if {[llength $leaves] == 0} {
        error "clock gate [$gate getName] drives no registers"
    }
    for {set trims 0} {$trims < 8} {incr trims} {
        set gate_arrival [leaves_mean $leaves]
        set short [expr {$band_arrival($band) - $gate_arrival}]
        puts [format "clock gate %s: %d registers, mean arrival %.3f ns, band %s %.3f ns" \
            [$gate getName] [llength $leaves] $gate_arrival $band $band_arrival($band)]
        if {$short < 0.08} break
        set delay [odb::dbInst_create $block [$db findMaster [delay_cell $short]] [$gate getName]_delay$trims]
        set net [odb::dbNet_create $block [$gate getName]_delay${trims}_clk]
        $net setSigType CLOCK
        set clock_pin [$gate findITerm CLK]
        [$delay findITerm A] connect [$clock_pin getNet]
        [$delay findITerm X] connect $net
        $clock_pin disconnect
        $clock_pin connect $net
        $delay setLocation {*}[$gate getLocation]
        $delay setPlacementStatus PLACED
        estimate_parasitics -placement
        sta::find_timing 1
    }
}
detailed_placement
estimate_parasitics -placement
sta::find_timing 1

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
