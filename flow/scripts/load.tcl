# Every stage opens the previous database with the slow-corner views and both
# constraint files. Runs use a fixed thread count (openroad -threads) so they repeat.
set root $::env(FLOW_ROOT)
set build $::env(FLOW_BUILD)
set platform $::env(PLATFORM_DIR)

read_db $stage_input
foreach lib $::env(FLOW_LIBS) {
    read_liberty $lib
}

# Object queries fail while the constraints are read, so that a constraint
# that matches nothing stops the stage instead of warning. Each pattern of a
# list is looked up on its own, so that one typo among good names is caught.
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
    rename $query ${query}_lenient
    proc $query {args} [string map [list QUERY $query] {
        set options [lrange $args 0 end-1]
        if {"-of_objects" ni $options} {
            foreach pattern [lindex $args end] {
                if {[llength [QUERY_lenient {*}$options $pattern]] == 0} {
                    error "QUERY $pattern matches nothing"
                }
            }
        }
        set found [QUERY_lenient {*}$args]
        if {[llength $found] == 0} {
            error "QUERY $args matches nothing"
        }
        return $found
    }]
}
read_sdc $root/flow/constraints/tifb.sdc
read_sdc $root/flow/constraints/tifb_scan.sdc
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
    rename $query {}
    rename ${query}_lenient $query
}
source $platform/setRC.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]
set sram_master RM_IHPSG13_1P_1024x64_c2_bm_bist

# The SRAM clocks are planned to arrive 0.9 ns ahead of the bank-port
# registers. Until the tree exists, stand in for that lead on the clock pins.
set_clock_latency -0.9 [get_pins */A_CLK]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Unconstrained endpoints, unclocked registers, loops and clock clashes stop the flow.
proc require_constrained {report} {
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks > $report
    set handle [open $report]
    set findings [regexp -all -line {^Warning: .*$} [read $handle]]
    close $handle
    if {$findings > 0} {
        error "check_setup reports $findings kinds of timing fault, listed in $report"
    }
}

# Every supply pin on a supply net, and each net's grid in one piece.
proc require_supplies {block grid_option} {
    global_connect
    set unconnected 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                incr unconnected
                puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {$unconnected > 0} {
        error "$unconnected supply pins are unconnected"
    }
    foreach net {VDD VSS} {
        check_power_grid -net $net {*}$grid_option
    }
}
