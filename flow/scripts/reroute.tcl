set stage_input $::env(FLOW_BUILD)/12_eco.odb
set clock_tree_built 1
source [file dirname [info script]]/corners.tcl
set reports $build/reports

# MARKERS LEFT BY THE ECO
# The ECO stage's last route is its antenna round when that ran, and its
# report is then the newer of the two. Both reports are written by the same
# stage, so an older antenna report is one of an earlier run.
set report $reports/eco_drc.rpt
if {![file exists $report]} {
    error "no router report at $report"
}
set antenna_report $reports/eco_antenna_drc.rpt
if {[file exists $antenna_report] && [file mtime $antenna_report] >= [file mtime $report]} {
    set report $antenna_report
}
set handle [open $report]
set text [read $handle]
close $handle
set markers [regexp -all -line {^violation type:} $text]
puts "markers in [file tail $report]: $markers"

# REROUTE
# The router resumes on the ECO's routed database and works on the markers
# that its last route left. Ripping their nets up and routing them again,
# within their guides or after an incremental global route, took the base's
# six markers to 99 in the router's first iteration, and the rip-up within
# the guides ended at 7 after the eleventh.
# The router stops after iteration 5: the ECO's routes stop after
# iteration 3, and this stage is the one that gives the router two
# iterations of guide tiles (about 25 minutes each on the long nets that
# cross the bank rows; see eco.tcl).
if {$markers > 0} {
    set_thread_count $::env(ROUTE_THREADS)
    set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
    detailed_route -output_drc $reports/reroute_drc.rpt -droute_end_iter 5 -verbose 1
}
check_antennas -report_file $reports/antenna_reroute.txt

write_db $build/13_reroute.odb.tmp
file rename -force $build/13_reroute.odb.tmp $build/13_reroute.odb
