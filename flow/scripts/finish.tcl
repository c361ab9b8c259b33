set stage_input $::env(FLOW_BUILD)/12_eco.odb
set clock_tree_built 1
source [file dirname [info script]]/corners.tcl
set reports $build/reports

# NAMES
# Verilog has one name space for instances and nets, and the tree stage gave
# some buffers the name of the net they drive. Those instances are renamed,
# so that the netlist written from this database reads back.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$block findNet $name] ne "NULL"} {
        $inst rename ${name}_cell
        puts "renamed $name to ${name}_cell"
    }
}

# FINAL CHECKS
check_placement -verbose
global_connect
check_antennas -report_file $reports/antenna_final.txt

# DATABASE
# Extraction drops the router's patches from the wires, so the DEF and the
# database are written before it.
write_def $build/6_final.def
write_db $build/6_final.odb.tmp

# FINAL TIMING
# Parasitics are extracted from the routed wires at each corner's rules.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set summary [open $reports/timing_final.txt w]
puts $summary [corner_summary]
close $summary
set clock_report $reports/clock_final.txt
source [file dirname [info script]]/clock_report.tcl

file rename -force $build/6_final.odb.tmp $build/6_final.odb
