set report [open $clock_report w]
sta::find_timing 1

# INSERTION DELAY
puts $report "Clock arrival at register clock pins (ns)"
puts $report [format "%-10s %-6s %7s %7s %7s %7s" clock corner sinks min mean max]
foreach clock {clk_core clk_ring} {
    foreach pin [all_registers -clock $clock -clock_pins] {
        set name [get_full_name $pin]
        if {![string match */A_CLK $name]} {
            dict set clock_pins $clock [file dirname $name] $pin
        }
    }
    foreach scene {slow fast} {
        set times {}
        foreach pin [dict values [dict get $clock_pins $clock]] {
            lappend times [clock_arrival $pin $scene]
        }
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        dict set register_mean $clock $scene $mean
        puts $report [format "%-10s %-6s %7d %7.3f %7.3f %7.3f" $clock $scene [llength $times] \
            [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
    }
}

# PORT REGISTERS
# Registers that take a data input or drive a data output, against the mean
# of their clock's registers. Scan, test and reset ports are left out.
set port_registers {}
foreach path_end [find_timing_paths -from [get_ports {ch* ring_*} -filter "direction == input"] -group_path_count 5000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend port_registers [get_cells -of_objects [get_property $path_end endpoint]]
}
foreach path_end [find_timing_paths -to [get_ports {ch* ring_*} -filter "direction == output"] -group_path_count 5000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set start [get_property $path_end startpoint]
    if {[string first / [get_full_name $start]] >= 0} {
        lappend port_registers [get_cells -of_objects $start]
    }
}
puts $report ""
puts $report "Port registers against their clock's mean arrival (ns)"
puts $report [format "%-10s %-6s %7s %7s %7s %7s" clock corner count early late spread]
foreach clock {clk_core clk_ring} {
    set pins {}
    set names {}
    foreach cell $port_registers {
        lappend names [get_full_name $cell]
    }
    foreach cell [lsort -unique $names] {
        if {[dict exists $clock_pins $clock $cell]} {
            lappend pins [dict get $clock_pins $clock $cell]
        }
    }
    foreach scene {slow fast} {
        set offsets {}
        foreach pin $pins {
            lappend offsets [expr {[clock_arrival $pin $scene] - [dict get $register_mean $clock $scene]}]
        }
        set early [tcl::mathfunc::min {*}$offsets]
        set late [tcl::mathfunc::max {*}$offsets]
        puts $report [format "%-10s %-6s %7d %7.3f %7.3f %7.3f" $clock $scene [llength $pins] $early $late [expr {$late - $early}]]
    }
}

# SRAM CLOCK LEAD
# Mean arrival at each bank's port registers less the arrival at its SRAM
# clock pin.
puts $report ""
puts $report "SRAM clock lead on the bank-port registers (ns)"
puts $report [format "%-5s %7s %7s" bank slow fast]
foreach scene {slow fast} {
    set leads($scene) {}
}
for {set bank 0} {$bank < 16} {incr bank} {
    set registers [get_pins u_mem_hub.g_bank?$bank?.u_port.*/CLK]
    set sram [get_pins u_mem_hub.g_bank?$bank?.u_port.u_sram.u_macro/A_CLK]
    set line [format "%-5d" $bank]
    foreach scene {slow fast} {
        set sum 0.0
        foreach pin $registers {
            set sum [expr {$sum + [clock_arrival $pin $scene]}]
        }
        set lead [expr {$sum / [llength $registers] - [clock_arrival $sram $scene]}]
        lappend leads($scene) $lead
        append line [format " %7.3f" $lead]
    }
    puts $report $line
}
foreach scene {slow fast} {
    puts $report [format "%s lead: min %.3f max %.3f" $scene \
        [tcl::mathfunc::min {*}$leads($scene)] [tcl::mathfunc::max {*}$leads($scene)]]
}

# TREE CELLS
set counts {}
foreach inst [$block getInsts] {
    foreach {kind pattern} {tree clkbuf* hold hold*} {
        if {[string match $pattern [$inst getName]]} { dict incr counts $kind }
    }
}
puts $report ""
foreach kind {tree hold} {
    puts $report [format "%-5s cells %d" $kind [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]]
}
close $report
report_clock_skew -setup -digits 3
