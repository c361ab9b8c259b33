set stage_input $::env(FLOW_BUILD)/2_floorplan.odb
source [file dirname [info script]]/load.tcl

# SCAN FLOPS
# Swap in the scan flops before the power grid exists, because scan_replace
# crashes on this kit once the grid is built.
set_dft_config -max_chains 8 -clock_mixing no_mix
report_dft_config
scan_replace

set plain 0
set scan 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $name]} {
        incr scan
    } elseif {[string match sg13g2_df* $name]} {
        incr plain
    }
}
puts "scan flops $scan, plain flops left $plain"
if {$plain > 0} {
    error "$plain flip-flops were not replaced"
}

write_db $build/3_scan.odb.tmp
file rename -force $build/3_scan.odb.tmp $build/3_scan.odb
