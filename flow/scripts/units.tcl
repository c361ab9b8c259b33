# UNIT OF EVERY CELL
# Flat synthesis keeps the names of registers and macros only. A register
# or macro takes its unit from its name. Every other cell takes the unit
# that most of its loads have, then, where it drives no labelled cell, the
# unit that most of its drivers have. Nets with more than 64 pins (clocks,
# resets, scan enable) are not followed. Ties go to the first unit in
# alphabetical order, so that the result does not depend on the order of the
# database.
# Result: ::unit_of(NAME) for each instance, and the list ::unit_names.

proc unit_from_name {name} {
    regsub -all {\\} $name {} name
    if {[regexp {^u_channel([0-3])\.u_(cell_in|plp_table|wr_agen|rd_agen|frame_builder)\.} $name -> channel unit]} {
        return "ch$channel.$unit"
    }
    if {[regexp {^u_mem_hub\.g_bank\[([0-9]+)\]\.u_(port|arbiter)\.} $name -> bank]} {
        return "bank$bank"
    }
    if {[regexp {^u_mem_hub\.g_band\[([0-2])\]\.} $name -> band]} {
        return "hub_[lindex {S N W} $band]"
    }
    if {[regexp {^u_mem_hub\.g_channel\[([0-3])\]\.} $name -> channel]} {
        return "ch$channel.hub"
    }
    if {[regexp {^u_mem_hub\.} $name]} {
        return hub
    }
    if {[regexp {^u_ring_node\.(ring_in_|ring_out_|buffer)} $name]} {
        return ring_pins
    }
    if {[regexp {^(u_regs|u_ring_node)\.} $name -> unit]} {
        return [string range $unit 2 end]
    }
    if {[regexp {^(u_core_reset|u_ring_reset)\.} $name -> unit]} {
        return [string range $unit 2 end]
    }
    return ""
}

proc label_units {block} {
    array unset ::unit_of
    set fanout_limit 64

    # SEEDS
    foreach inst [$block getInsts] {
        set unit [unit_from_name [$inst getName]]
        if {$unit ne ""} {
            set ::unit_of([$inst getName]) $unit
        }
    }

    # NEIGHBOURS
    # loads($name): instances on the nets that it drives; drivers($name): the
    # instances that drive its inputs.
    array set loads {}
    array set drivers {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set iterms [$net getITerms]
        if {[llength $iterms] > $fanout_limit} continue
        set sources {}
        set sinks {}
        foreach iterm $iterms {
            set name [[$iterm getInst] getName]
            if {[$iterm isOutputSignal]} {
                lappend sources $name
            } else {
                lappend sinks $name
            }
        }
        foreach source $sources {
            lappend loads($source) {*}$sinks
        }
        foreach sink $sinks {
            lappend drivers($sink) {*}$sources
        }
    }

    # PROPAGATION
    # Level by level: a cell is labelled from the neighbours labelled in an
    # earlier level only.
    foreach direction {loads drivers} {
        while {1} {
            set found {}
            foreach inst [$block getInsts] {
                set name [$inst getName]
                if {[info exists ::unit_of($name)]} continue
                if {![info exists ${direction}($name)]} continue
                array unset votes
                foreach neighbour [set ${direction}($name)] {
                    if {[info exists ::unit_of($neighbour)]} {
                        incr votes($::unit_of($neighbour))
                    }
                }
                if {[array size votes] == 0} continue
                set best ""
                set best_count 0
                foreach unit [lsort [array names votes]] {
                    if {$votes($unit) > $best_count} {
                        set best $unit
                        set best_count $votes($unit)
                    }
                }
                lappend found $name $best
            }
            if {[llength $found] == 0} break
            foreach {name unit} $found {
                set ::unit_of($name) $unit
            }
        }
    }

    set ::unit_names [lsort -unique [lmap {name unit} [array get ::unit_of] {set unit}]]
}
