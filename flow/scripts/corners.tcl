# Every stage after placement loads both corners, so that setup is repaired
# at the slow corner and hold at both.
set root $::env(FLOW_ROOT)
set build $::env(FLOW_BUILD)
set platform $::env(PLATFORM_DIR)
set sram_lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set sram_master RM_IHPSG13_1P_1024x64_c2_bm_bist

read_db $stage_input
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $sram_lib_dir/${sram_master}_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $sram_lib_dir/${sram_master}_fast_1p32V_m55C.lib

# Once the tree is built the port budgets count from the mean register
# arrival, which the constraints look up while they are read.
if {$clock_tree_built} {
    set ::clock_tree_built 1
}
read_sdc $root/flow/constraints/tifb.sdc
read_sdc $root/flow/constraints/tifb_scan.sdc
source $platform/setRC.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_thread_count 8

set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]

# Latest rising clock arrival at a pin in one corner, in ns.
proc clock_arrival {pin scene} {
    set latest ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[lindex [$path tag] 1] eq $scene} {
            set time [$path arrival]
            if {$latest eq "" || $time > $latest} { set latest $time }
        }
    }
    $paths finish
    if {$latest eq ""} {
        error "no clock arrival at [get_full_name $pin] in corner $scene"
    }
    return [sta::time_sta_ui $latest]
}

# Worst slack and total negative slack of each corner, one line each.
proc corner_summary {} {
    set lines {}
    foreach scene {slow fast} {
        set handle [sta::find_scene $scene]
        lappend lines [format "%s setup WNS %.3f TNS %.3f hold WNS %.3f TNS %.3f" $scene \
            [sta::time_sta_ui [sta::worst_slack_scene $handle max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $handle max]] \
            [sta::time_sta_ui [sta::worst_slack_scene $handle min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $handle min]]]
    }
    return [join $lines \n]
}
