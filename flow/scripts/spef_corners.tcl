# PARASITICS AT EACH CORNER
# Sign-off times the slow corner with maximum and the fast corner with
# minimum capacitance. Its SPEF of the eighth pass is this flow's extraction
# to the byte, but for the header's unit of capacitance: 1.12 pF at the slow
# corner and 0.88 pF at the fast (typical 1). read_corner_spef reads one
# extracted SPEF into the slow and fast corners with those factors, through
# a copy whose unit line is scaled.
set corner_cap {slow 1.12 fast 0.88}

proc read_corner_spef {spef} {
    foreach {scene factor} $::corner_cap {
        set copy_name [file rootname $spef]_$scene.spef
        set source [open $spef]
        set copy [open $copy_name w]
        set scaled 0
        while {[gets $source line] >= 0} {
            if {[regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)\s*$} $line -> unit name]} {
                puts $copy "*C_UNIT [expr {$unit * $factor}] $name"
                set scaled 1
                break
            }
            puts $copy $line
        }
        if {!$scaled} {
            close $source
            close $copy
            file delete $copy_name
            error "no *C_UNIT line in $spef"
        }
        fcopy $source $copy
        close $source
        close $copy
        read_spef -corner $scene $copy_name
        file delete $copy_name
    }
}
