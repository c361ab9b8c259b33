set stage_input $::env(FLOW_BUILD)/13_reroute.odb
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

# PARASITICS
# Extracted from the routed wires (nominal rules) and written for the final
# timing, which reads them in a session of its own (final_timing.tcl):
# timed in this session after extraction, the eighth pass read +1.437 ns of
# setup where sign-off read -0.598 ns.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef.tmp
file rename -force $build/6_final.spef.tmp $build/6_final.spef

file rename -force $build/6_final.odb.tmp $build/6_final.odb
