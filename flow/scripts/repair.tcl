set stage_input $::env(FLOW_BUILD)/5_global_place.odb
source [file dirname [info script]]/load.tcl

# TIMING REPAIR
estimate_parasitics -placement
repair_design -max_wire_length 600
repair_timing -setup -repair_tns 100

# REBUFFER CHAINS
# repair_timing can string dozens of rebuffer cells in a row on one path and
# then fail on it. Remove every rebuffer that another rebuffer drives, then
# repair again by sizing and swapping alone. The names are checked first,
# because remove_buffers with no argument strips every buffer.
set chained {}
foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match rebuffer* [[$driver getInst] getName]]} {
        lappend chained [$inst getName]
    }
}
puts "rebuffers driven by rebuffers: [llength $chained]"
if {[llength $chained] > 0} {
    remove_buffers {*}$chained
    estimate_parasitics -placement
    repair_timing -setup -repair_tns 100 -sequence "sizeup,swap"
}
report_worst_slack -max
report_tns

write_db $build/6_repair.odb.tmp
file rename -force $build/6_repair.odb.tmp $build/6_repair.odb
