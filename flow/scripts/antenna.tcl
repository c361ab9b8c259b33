set stage_input $::env(FLOW_BUILD)/10_route.odb
set clock_tree_built 1
source [file dirname [info script]]/corners.tcl
set reports $build/reports

# Violations that a router report lists.
proc drc_count {file} {
    if {![file exists $file]} {
        error "no router report $file"
    }
    set handle [open $file]
    set count [regexp -all -line {^violation type} [read $handle]]
    close $handle
    return $count
}

# ANTENNA REPAIR AND ROUTING CLEAN-UP
# The detailed-route stage stops after a fixed number of iterations, so that
# its database is saved. Diodes go next to the gates of each net over the
# ratio, and the router then resumes on the routed database: it reroutes
# the nets that changed, with jumpers to upper layers where a diode is not
# enough, and works on the violations that remain.
#
# Each repair restarts the router's first passes, so the stage runs one
# round. In the sixth pass a second round, for 11 diodes on the 8 nets that
# the first left, restarted the router at 1,724 violations and ended at 974
# against the first round's 526. The ECO stage checks the antennas again
# after its own reroute.
set_thread_count $::env(ROUTE_THREADS)
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set drc_report $reports/route_drc.rpt
set antennas [check_antennas -report_file $reports/antenna_round0.txt]
puts "routed database: $antennas nets over the antenna ratio, [drc_count $drc_report] routing violations"
if {$antennas > 0} {
    # The diodes' legalization moved routed cells in the fourth pass, and
    # the router's restarts then ended with 1,347 violations where the
    # first route had left 67. Every placed cell is locked while the diodes
    # go in, so that only the diodes take free sites.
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
    check_placement -verbose
    set drc_report $reports/antenna_drc1.rpt
    # A restart reroutes the whole die. It stops after iteration 3: in the
    # base's layout run of 768d870 the restart (337 nets, 483 diodes, 5
    # jumpers) went 4,856, 497, 360 and 84 in iterations 0 to 3 (17
    # minutes on 9 threads), and then the router turned to guide tiles,
    # which ran on one thread for 25 minutes an iteration (84 -> 54, and
    # the next as long). The ECO stage's two routes and the reroute stage
    # resume on the same wires, so what this stage leaves is worked there.
    detailed_route -output_drc $drc_report -droute_end_iter 3 -verbose 1
}
set antennas [check_antennas -report_file $reports/antenna_repair.txt]
puts "antenna stage: $antennas nets over the ratio, [drc_count $drc_report] routing violations"

write_db $build/11_antenna.odb.tmp

# PARASITICS FOR THE ECO
# Extraction drops the router's patches from the wires in memory, so it runs
# only after the database is written, and the ECO stage reads its SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/11_antenna.spef
file rename -force $build/11_antenna.odb.tmp $build/11_antenna.odb
