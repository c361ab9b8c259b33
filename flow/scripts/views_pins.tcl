# PIN FILE
# One line per pin: name, direction, layer, edge and the pin's centre in um
# from the die's lower-left corner. The edge is the die edge that the pin's
# box touches: south, north, west and east of the bounding box, and
# notch_south or notch_west for the two edges of the northeast notch.
# Supply pins are TopMetal1 stripes over the block's face: one line each,
# with the edge given as face.
set build $::env(FLOW_BUILD)
set view $::env(VIEWS_FILE)

read_db $build/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# The notch's corner is the die outline's point that lies inside the box.
set outline [[$block getDieAreaPolygon] getPoints]
set notch_x ""
for {set index 0} {$index < [$outline size]} {incr index} {
    set point [$outline get $index]
    if {[$point getX] > [$die xMin] && [$point getX] < [$die xMax]
        && [$point getY] > [$die yMin] && [$point getY] < [$die yMax]} {
        set notch_x [$point getX]
        set notch_y [$point getY]
    }
}
if {$notch_x eq ""} {
    error "the die outline has no notch corner"
}

set lines {}
foreach bterm [$block getBTerms] {
    set pins [$bterm getBPins]
    if {[llength $pins] != 1} {
        error "[$bterm getName] has [llength $pins] pin shapes"
    }
    set boxes [[lindex $pins 0] getBoxes]
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach box $boxes {
            lappend lines [format "%s,%s,%s,face,%.3f,%.3f" [$bterm getName] [string tolower [$bterm getIoType]] \
                [[$box getTechLayer] getName] \
                [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
        }
        continue
    }
    if {[llength $boxes] != 1} {
        error "[$bterm getName] has [llength $boxes] boxes"
    }
    set box [lindex $boxes 0]
    set edge ""
    if {[$box yMin] == [$die yMin]} { set edge south }
    if {[$box yMax] == [$die yMax]} { set edge north }
    if {[$box xMin] == [$die xMin]} { set edge west }
    if {[$box xMax] == [$die xMax]} { set edge east }
    if {[$box yMax] == $notch_y && [$box xMin] >= $notch_x} { set edge notch_south }
    if {[$box xMax] == $notch_x && [$box yMin] >= $notch_y} { set edge notch_west }
    if {$edge eq ""} {
        error "[$bterm getName] touches no die edge"
    }
    lappend lines [format "%s,%s,%s,%s,%.3f,%.3f" [$bterm getName] [string tolower [$bterm getIoType]] \
        [[$box getTechLayer] getName] $edge \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
set handle [open $view w]
puts $handle "# pins of tifb, written by flow/scripts/views_pins.tcl from the routed database"
puts $handle "name,direction,layer,edge,x_um,y_um"
puts $handle [join [lsort -dictionary $lines] \n]
close $handle
puts "pin lines written: [llength $lines]"
