set stage_input $::env(FLOW_BUILD)/1_synth.odb
source [file dirname [info script]]/load.tcl

# NETLIST CLEAN-UP
# Strip every buffer that ABC left, on purpose with no argument: timing repair
# after placement buffers what needs it, and the outline is sized without them.
remove_buffers
set tie_lo [get_lib_pins */sg13g2_tielo/L_LO]
set tie_hi [get_lib_pins */sg13g2_tiehi/L_HI]
repair_tie_fanout -separation 5 $tie_lo
repair_tie_fanout -separation 5 $tie_hi

# CELL AREA
set cell_area 0.0
set cell_count 0
set flop_count 0
set scan_extra 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $sram_master} {
        lappend macros $inst
        continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
    set scan_twin [$db findMaster [regsub {^sg13g2_df} [$master getName] sg13g2_sdf]]
    if {[string match sg13g2_df* [$master getName]] && $scan_twin ne "NULL"} {
        incr flop_count
        set twin_area [expr {[$scan_twin getWidth] * [$scan_twin getHeight] / double($dbu * $dbu)}]
        set scan_extra [expr {$scan_extra + $twin_area - $area}]
    }
}
if {[llength $macros] != 16} {
    error "expected 16 instances of $sram_master, found [llength $macros]"
}

# OUTLINE
# The outline was sized from the trial netlist and is frozen at RTL freeze
# for both revisions. The die's 3:2 box takes the specification's goal of
# 8,755,000 um2 (the routed base's cell area plus 8% at 52%), less the
# rounding to sites and rows. The L is the box less its northeast corner
# (45% by 40%).
set site_width 0.48
set row_height 3.78
set sram_master_db [$db findMaster $sram_master]
set sram_width [expr {[$sram_master_db getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master_db getHeight] / double($dbu)}]
set sram_area [expr {$sram_width * $sram_height}]
set width [expr {7530 * $site_width}]
set height [expr {637 * $row_height}]
set row_a_gap 100.0
set notch_x [expr {round(0.55 * $width / $site_width) * $site_width}]
set notch_y [expr {round(0.60 * $height / $row_height) * $row_height}]

# Core is the L; the die keeps a margin of 10 sites and one row around it.
set margin_x [expr {10 * $site_width}]
set margin_y $row_height
set x0 $margin_x
set y0 $margin_y
set x1 [expr {$x0 + $width}]
set y1 [expr {$y0 + $height}]
set nx [expr {$x0 + $notch_x}]
set ny [expr {$y0 + $notch_y}]
set die_x1 [expr {$x1 + $margin_x}]
set die_y1 [expr {$y1 + $margin_y}]
set die_nx [expr {$nx + $margin_x}]
set die_ny [expr {$ny + $margin_y}]

# Die and core are drawn as L polygons, so rows stop at the notch. The notch
# also gets a placement blockage and routing obstructions on Metal1 to
# TopMetal1, because the router works on the die's bounding box.
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_x1 0 $die_x1 $die_ny $die_nx $die_ny $die_nx $die_y1 0 $die_y1] \
    -core_area [list $x0 $y0 $x1 $y0 $x1 $ny $nx $ny $nx $y1 $x0 $y1]

set l_area [expr {$width * $height - ($x1 - $nx) * ($y1 - $ny)}]
set report [open $build/reports/outline.txt w]
puts $report [format "standard cells after synthesis    %8d" $cell_count]
puts $report [format "standard-cell area                %12.1f um2 (buffers removed)" $cell_area]
puts $report [format "flip-flops with a scan twin       %8d" $flop_count]
puts $report [format "scan flops' extra area            %12.1f um2" $scan_extra]
puts $report [format "SRAM footprints                   %12.1f um2 = 16 x %.2f x %.2f" [expr {16 * $sram_area}] $sram_width $sram_height]
puts $report [format "core box (rounded to sites, rows) %8.2f x %.2f um" $width $height]
puts $report [format "notch (northeast, cut away)       %8.2f x %.2f um" [expr {$x1 - $nx}] [expr {$y1 - $ny}]]
puts $report [format "L-shaped core                     %12.1f um2" $l_area]
puts $report [format "L less SRAMs                      %12.1f um2" [expr {$l_area - 16 * $sram_area}]]
puts $report [format "die                               %8.2f x %.2f um = %.0f um2" $die_x1 $die_y1 [expr {$die_x1 * $die_y1}]]
puts $report [format "synthesized cells over free area  %8.1f %%" [expr {100.0 * $cell_area / ($l_area - 16 * $sram_area)}]]
close $report

# TRACKS
# One pitch of 0.48 um across and 0.42 um up on Metal1 to Metal5 keeps the
# tracks on the cells' grid. TopMetal1's wires are 1.64 um wide with 1.64 um
# spacing, so its tracks stand 3.28 um apart: at the technology's pitch of
# 2.28 um two wires on neighbouring tracks break the spacing rule, global
# routing counted half as many tracks again as the layer holds, and the
# detailed router ended the fifth pass with 1,571 TopMetal1 spacing and
# 478 short violations over rows B and C.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

# MACRO ROWS
# Bank K is the SRAM whose hierarchical name carries bank[K] (g_bank[K] in the hub).
foreach inst $macros {
    if {![regexp {bank\\?\[([0-9]+)\\?\]} [$inst getName] -> bank]} {
        error "no bank index in [$inst getName]"
    }
    set bank_inst($bank) $inst
}

# Band S and band N share the bottom arm's height above rows A, B and C.
# Band S gets four rows more than half, because the buses of rows A and B
# turn into the channel at its west mouth; band N keeps the rest.
set band_height [expr {(floor(($notch_y - 3 * $sram_height) / 2.0 / $row_height) + 4) * $row_height}]
set spare [expr {$width - 4 * $sram_width}]
set row_a_end [expr {floor(($spare - $row_a_gap) / 2.0 / $site_width) * $site_width}]
set row_b_y [expr {$y0 + $sram_height + $band_height}]
set row_c_y [expr {$row_b_y + $sram_height}]
set row_e_y [expr {$y1 - $sram_height}]

# Row D stands twelve rows above the foot of the west arm, so that band N is
# 45.36 um taller west of the notch strip, where the buses from the west
# half of band N turn into the channel through rows B and C. Band W, which
# global route leaves with spare tracks, gives up the same height.
set row_d_lift [expr {12 * $row_height}]

# Rows B and C stand in two pairs of columns flush with the core's west and
# east edges. All the spare width goes to one channel between the pairs,
# below the notch strip and the row A gap, so that the buses between bands S
# and N cross the wall on Metal2 to Metal4. Row D has a narrower channel
# between its two banks for band W.
set row_d_gap 150.0
set channel_bc [list [expr {$x0 + 2 * $sram_width}] $row_b_y [expr {$x1 - 2 * $sram_width}] [expr {$row_c_y + $sram_height}]]
set row_d_y [expr {$ny + $row_d_lift}]
set channel_d [list [expr {$x0 + $sram_width}] $row_d_y [expr {$x0 + $sram_width + $row_d_gap}] [expr {$row_d_y + $sram_height}]]

# {bank x y orientation}: MX turns the pin edge north.
set row_a_x [expr {$x0 + $row_a_end}]
set row_a_right [expr {$x1 - $row_a_end - 2 * $sram_width}]
set placements [list \
    [list 0 $row_a_x $y0 MX] \
    [list 1 [expr {$row_a_x + $sram_width}] $y0 MX] \
    [list 2 $row_a_right $y0 MX] \
    [list 3 [expr {$row_a_right + $sram_width}] $y0 MX]]
set row_bc_x [list $x0 [expr {$x0 + $sram_width}] [lindex $channel_bc 2] [expr {[lindex $channel_bc 2] + $sram_width}]]
for {set column 0} {$column < 4} {incr column} {
    set x [lindex $row_bc_x $column]
    lappend placements [list [expr {4 + $column}] $x $row_b_y R0]
    lappend placements [list [expr {8 + $column}] $x $row_c_y MX]
}
lappend placements [list 12 $x0 $row_d_y R0] [list 13 [lindex $channel_d 2] $row_d_y R0]
for {set column 0} {$column < 2} {incr column} {
    set x [expr {$x0 + $column * $sram_width}]
    lappend placements [list [expr {14 + $column}] $x $row_e_y R0]
}
foreach placement $placements {
    lassign $placement bank x y orientation
    set inst $bank_inst($bank)
    $inst setOrient $orientation
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
}

# KEEP-OUTS
# A 15 um halo around every SRAM keeps cells off its pin edge and its sides.
set halo 15.0
foreach inst $macros {
    set box [$inst getBBox]
    set blockage [odb::dbBlockage_create $block \
        [expr {[$box xMin] - round($halo * $dbu)}] [expr {[$box yMin] - round($halo * $dbu)}] \
        [expr {[$box xMax] + round($halo * $dbu)}] [expr {[$box yMax] + round($halo * $dbu)}]]
}
cut_rows -halo_width_x $halo -halo_width_y $halo

# The channels keep no rows, so that the placer leaves their tracks to the
# buses. Repair buffers are legalized into the bands beside them.
foreach channel [list $channel_bc $channel_d] {
    lassign $channel a b c d
    set a [expr {round($a * $dbu)}]
    set b [expr {round(($b - $halo) * $dbu)}]
    set c [expr {round($c * $dbu)}]
    set d [expr {round(($d + $halo) * $dbu)}]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMin] >= $a && [$box xMax] <= $c && [$box yMin] >= $b && [$box yMax] <= $d} {
            odb::dbRow_destroy $row
        }
    }
}

set notch_box [list [expr {round($die_nx * $dbu)}] [expr {round($die_ny * $dbu)}] \
    [expr {round($die_x1 * $dbu)}] [expr {round($die_y1 * $dbu)}]]
odb::dbBlockage_create $block {*}$notch_box
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    odb::dbObstruction_create $block [$tech findLayer $layer] {*}$notch_box
}

# PINS
# Pins go on tracks, evenly along one stretch of an edge: Metal2 on
# horizontal edges, Metal3 on upright ones. Each pin is drawn 0.8 um deep,
# fully inside the die; inward is +1 where the die lies above or east of
# the edge and -1 on the notch edges.
proc place_pin_row {names layer edge along_from along_to inward} {
    set count [llength $names]
    if {$count == 0} {
        error "no pins for the stretch at $edge"
    }
    set pitch [expr {$layer eq "Metal2" ? 0.48 : 0.42}]
    set step [expr {($along_to - $along_from) / double($count + 1)}]
    if {$step < 2 * $pitch} {
        error "$count pins do not fit between $along_from and $along_to"
    }
    set depth 0.8
    set across [expr {$edge + $inward * $depth / 2.0}]
    set index 1
    foreach name $names {
        set along [expr {round(($along_from + $index * $step) / $pitch) * $pitch}]
        if {$layer eq "Metal2"} {
            place_pin -pin_name $name -layer $layer -location [list $along $across] -pin_size [list 0.2 $depth]
        } else {
            place_pin -pin_name $name -layer $layer -location [list $across $along] -pin_size [list $depth 0.2]
        }
        incr index
    }
}

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        set found {}
        foreach port [get_ports $pattern] {
            lappend found [get_full_name $port]
        }
        if {[llength $found] == 0} {
            error "no port matches $pattern"
        }
        lappend names {*}[lsort -dictionary $found]
    }
    return $names
}

# Cell and L1 inputs on the west edge, each channel level with its band:
# channels 0 and 1 in band W, channel 2 in band N, channel 3 in band S.
set band_s_from [expr {$y0 + $sram_height + $halo}]
set band_s_to [expr {$row_b_y - $halo}]
set band_n_from [expr {$row_c_y + $sram_height + $halo}]
set band_n_to [expr {$ny - $halo}]
set band_w_from [expr {$row_d_y + $sram_height + $halo}]
set band_w_to [expr {$row_e_y - $halo}]
set band_w_middle [expr {($band_w_from + $band_w_to) / 2.0}]
set input_patterns {chC_cell_valid chC_cell_data[*] chC_cell_ready chC_l1_valid chC_l1_data[*] chC_l1_ready}
set input_stretch [dict create \
    0 [list [expr {$band_w_middle}] $band_w_to] \
    1 [list $band_w_from $band_w_middle] \
    2 [list $band_n_from $band_n_to] \
    3 [list $band_s_from $band_s_to]]
dict for {channel stretch} $input_stretch {
    set names [port_names [string map [list C $channel] $input_patterns]]
    place_pin_row $names Metal3 0 {*}$stretch 1
}

# Cell outputs on the notch edges: channels 0 and 1 on its west edge, 2 and 3
# on its south edge.
set output_patterns {chC_out_valid chC_out_data[*] chC_out_frame_start chC_out_symbol_start chC_out_ready}
set notch_west_middle [expr {($die_ny + $die_y1) / 2.0}]
place_pin_row [port_names [string map {C 0} $output_patterns]] Metal3 $die_nx $notch_west_middle [expr {$die_y1 - 20.0}] -1
place_pin_row [port_names [string map {C 1} $output_patterns]] Metal3 $die_nx [expr {$die_ny + 20.0}] $notch_west_middle -1
set notch_south_middle [expr {($die_nx + $die_x1) / 2.0}]
place_pin_row [port_names [string map {C 2} $output_patterns]] Metal2 $die_ny [expr {$die_nx + 20.0}] $notch_south_middle -1
place_pin_row [port_names [string map {C 3} $output_patterns]] Metal2 $die_ny $notch_south_middle [expr {$die_x1 - 20.0}] -1

# Ring, clocks, resets and test ports on the south edge, in the row A gap.
set gap_from [expr {$row_a_x + 2 * $sram_width + $halo}]
set gap_to [expr {$row_a_right - $halo}]
set south_names [port_names {ring_in_valid ring_in_data[*] ring_in_ready clk_ring rst_ring_n \
    scan_en test_mode scan_in[*] scan_out[*] clk_core rst_core_n \
    ring_out_valid ring_out_data[*] ring_out_ready}]
place_pin_row $south_names Metal2 0 $gap_from $gap_to 1

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced] > 0} {
    error "ports without a pin: $unplaced"
}

# MACRO LEGALITY
# Every SRAM inside the L core, off the notch, and clear of every other SRAM.
set core_box [list [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
set notch_core [list [expr {round($nx * $dbu)}] [expr {round($ny * $dbu)}]]
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [lindex $core_box 0] || [$box yMin] < [lindex $core_box 1]
        || [$box xMax] > [lindex $core_box 2] || [$box yMax] > [lindex $core_box 3]} {
        error "[$inst getName] lies outside the core"
    }
    if {[$box xMax] > [lindex $notch_core 0] && [$box yMax] > [lindex $notch_core 1]} {
        error "[$inst getName] reaches into the notch"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "[$inst getName] overlaps [$other getName]"
        }
    }
}

write_db $build/2_floorplan.odb.tmp
file rename -force $build/2_floorplan.odb.tmp $build/2_floorplan.odb
