set stage_input $::env(FLOW_BUILD)/11_antenna.odb
set clock_tree_built 1
source [file dirname [info script]]/corners.tcl
set reports $build/reports

# PARASITICS
# The antenna stage extracted the routed wires after it wrote its database.
# Extraction in this session would drop the router's patches from the
# wires that the ECO leaves alone, so the SPEF is read instead. The SPEF
# replaces every estimate on the nets that it holds.
#
# Nets that the repairs make or change lose their extracted values and are
# estimated until they are routed. They were estimated from placement
# (f710e70), which draws a net between bands S and N straight over the
# banks. The router takes many of them round through the channel: on the
# eighth pass the net from place32737 to wire37922 (730 um apart) was
# routed over 1,780 um of Metal3 to Metal5 with 70 vias (0.42 pF,
# 2.19 kohm extracted), and it alone sat on the paths of 207 of the 655
# endpoints that miss setup on sign-off's parasitics under the flow's
# constraints (own timing run). The ECO estimated +0.037 ns and sign-off
# measured -0.598 ns. The changed nets are therefore estimated from the
# global route, which keeps such detours: the incremental global route
# starts first and follows every edit.
global_route -start_incremental
# The estimates take the kit's via resistance and the layer values scaled
# to extraction, each corner at sign-off's capacitance factor, and the
# antenna stage's SPEF is read at the same factors (parasitics.tcl).
source [file dirname [info script]]/parasitics.tcl
set_estimate_rc
estimate_parasitics -global_routing
read_corner_spef $build/11_antenna.spef
set before_eco [corner_summary]
puts $before_eco
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical_route.txt

# REPAIR
# Slew, capacitance and fanout first, then setup at the slow corner, then
# hold at both corners. The flow's constraints leave scan_en and test_mode
# free, so the shift paths are repaired with the functional ones. Hold gets
# 0.1 ns of margin, because 0.03 ns left nothing at sign-off. The
# incremental global route started before the edits (above), so that it
# sees every net that they change.
set placed [dict create]
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
# The nets that the router reroutes after the repairs come out longer than
# their estimate (the sixth pass: +0.007 ns estimated, -0.677 ns extracted
# at sign-off; 89 slow-corner slew misses, SRAM data inputs among them, on
# nets rerouted after the repair), so slew and capacitance get 20% of
# margin, and setup 0.1 ns (the scaled estimate above already errs on the
# pessimistic side).
repair_design -slew_margin 20 -cap_margin 20
# Buffer removal is left out: in the final revision's first run of this
# stage (05b98d8) it stopped the incremental global route when it merged
# two nets (GRT-0013, net39542 not present when merged with net31169).
repair_timing -setup -repair_tns 100 -setup_margin 0.1 -skip_buffer_removal
repair_timing -hold -hold_margin 0.1 -max_buffer_percent 5

# LEGALIZATION
# Cells that the repairs left alone are locked, so that only new and
# resized cells move and the routed neighbourhood stays as it is.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name] && [$inst getPlacementStatus] eq "PLACED"
        && [dict get $placed $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# INCREMENTAL ROUTE
# New, resized and moved cells lose the wires of every net on their pins,
# and the router routes those nets again from the incremental global route.
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name]
        && [dict get $placed $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "cells changed by the ECO: [expr {[llength [$block getInsts]] - [llength $locked]}], nets rerouted: [dict size $touched]"
global_route -end_incremental -resistance_aware -congestion_iterations 20 -allow_congestion
# The router stops after iteration 3, so that the stage ends within a
# session, and what it leaves is reported. Below 100 or so violations the
# router turns to guide tiles: each worker is the global-route guide of a
# net in a marker, and the nets in the markers here are the long ones that
# cross the bank rows (guides of 670 to 760 um on Metal4 and TopMetal1), so
# those iterations run on one thread. In the base's antenna stage of the
# 768d870 layout run one such iteration took 25 minutes (84 -> 54), where
# iterations 0 to 3 together took 17. The reroute stage works what is left.
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 3 -verbose 1
# The routed database is saved before the antenna round, so that a failure
# there loses no routing (the final revision's first run of 810e964 lost
# 55 minutes of it).
write_db $build/12_eco_route.odb

# ANTENNAS AFTER THE ECO
# Rerouted long nets can break the ratio again: one more round of diodes
# and an incremental route.
# Placed cells are locked while the diodes go in, as in the antenna stage.
if {[check_antennas -report_file $reports/antenna_eco.txt] > 0} {
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    repair_antennas -iterations 5 -ratio_margin 10
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    # repair_antennas saves the guides of the nets that it changes, and
    # where the incremental global route above ended with congestion
    # (allowed, GRT-0115) it marks them congested. The router then refuses
    # them (DRT-0352, the final revision's run of 810e964), although the
    # first route of this session took the same congestion. Those guides
    # are made again, unmarked, with their layers, boxes and flags.
    set remade 0
    foreach net [$block getNets] {
        foreach guide [$net getGuides] {
            if {![$guide isCongested]} continue
            set layer [$guide getLayer]
            set via_layer [$guide getViaLayer]
            set box [$guide getBox]
            set jumper [$guide isJumper]
            set to_term [$guide isConnectedToTerm]
            odb::dbGuide_destroy $guide
            set copy [odb::dbGuide_create $net $layer $via_layer $box 0]
            $copy setIsJumper $jumper
            $copy setIsConnectedToTerm $to_term
            incr remade
        }
    }
    puts "guides marked congested, made again unmarked: $remade"
    # The router lists the markers of this session's first route again in
    # its report of this one (runs: ECO parasitics); sign-off's routing
    # check counts what is left. It stops after iteration 3 as well.
    detailed_route -output_drc $reports/eco_antenna_drc.rpt -droute_end_iter 3 -verbose 1
    check_antennas -report_file $reports/antenna_eco2.txt
}

# FILL
# Decap cells break Metal1 spacing on this kit, so only plain fill is used.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect

# TIMING
# The repaired nets are estimated from placement here; the final stage
# extracts every wire after it has written its database.
set summary [open $reports/timing_eco.txt w]
puts $summary "before the ECO (extracted)\n$before_eco\nafter the ECO (new nets estimated, before routing)\n[corner_summary]"
close $summary

write_db $build/12_eco.odb.tmp
file rename -force $build/12_eco.odb.tmp $build/12_eco.odb
