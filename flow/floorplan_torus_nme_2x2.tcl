# PARTITIONS
# Two rows of two in name order. The first two stand along the core's north
# edge, unmirrored so that their ports face south into the strip; the last
# two along its south edge, mirrored about the x axis so that their ports
# face north into it. Each row is centred, with a plain channel between its
# partitions.
set partitions {}
set rams {}
foreach inst $macros {
    if {[[$inst getMaster] getName] eq $partition_master} {
        lappend partitions [$inst getName]
    } else {
        lappend rams [$inst getName]
    }
}
set partitions [lsort -dictionary $partitions]
if {[llength $partitions] != 4} {
    error "floorplan: [llength $partitions] partitions, the two rows need 4"
}
set master [[$block findInst [lindex $partitions 0]] getMaster]
set partition_width [expr {[$master getWidth] / double($dbu)}]
set partition_height [expr {[$master getHeight] / double($dbu)}]
set channel [expr {round($partition_channel / $site_width) * $site_width}]
set row_width [expr {2 * $partition_width + $channel}]
set west_x [expr {$core_lx + round(($core_ux - $core_lx - $row_width) / 2.0 / $site_width) * $site_width}]
set east_x [expr {$west_x + $partition_width + $channel}]
set north_y [expr {$core_ly + floor(($core_uy - $partition_height - $core_ly) / $row_height + 1e-6) * $row_height}]
set south_y $core_ly
foreach name $partitions x [list $west_x $east_x $west_x $east_x] y [list $north_y $north_y $south_y $south_y] \
    orientation {R0 R0 MX MX} {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}
set strip_south [expr {$south_y + $partition_height}]
set strip_north $north_y
set placed [lmap name [lrange $partitions 0 1] {expr {[[[$block findInst $name] getBBox] xMin] / double($dbu)}}]
puts [format "floorplan: partitions at x %.3f and %.3f, channel %.3f um, strip %.3f to %.3f um" \
    {*}$placed [expr {[lindex $placed 1] - [lindex $placed 0] - $partition_width}] $strip_south $strip_north]

# QUEUE RAMS
# One stack flush with the core's east edge, unmirrored so that the pins face
# west, centred on the strip. The stack is taller than the strip and reaches
# into the east column, which is free beside the partitions.
set stack_height [expr {2 * $macro_halo}]
foreach name $rams {
    set stack_height [expr {$stack_height + [[[$block findInst $name] getMaster] getHeight] / double($dbu)}]
}
# The RAMs' own grid reaches past their edges and drops a second via array
# on a core M6 pair that stands just outside an edge (V6 cut spacing). The
# stack moves by whole rows from the strip's centre until no pair lies
# wholly outside a RAM edge within one halo of it. A pair that overlaps the
# edge is covered by the RAM's own straps.
proc pairs_clear {edges} {
    global strap_m6 core_ly macro_halo
    set width [dict get $strap_m6 -width]
    set pitch [dict get $strap_m6 -pitch]
    set first [expr {$core_ly + [dict get $strap_m6 -offset] - $width / 2.0}]
    set span [expr {2 * $width + [dict get $strap_m6 -spacing]}]
    foreach {bottom top} $edges {
        set below [expr {$first + floor(($bottom - $first) / $pitch) * $pitch + $span}]
        set above [expr {$first + ceil(($top - $first) / $pitch) * $pitch}]
        if {$below <= $bottom && $below >= $bottom - $macro_halo} { return 0 }
        if {$above >= $top && $above <= $top + $macro_halo} { return 0 }
    }
    return 1
}
proc stack_edges {bottom} {
    global rams block dbu core_ly row_height macro_halo
    set edges {}
    foreach name [lsort -dictionary $rams] {
        set height [expr {[[[$block findInst $name] getMaster] getHeight] / double($dbu)}]
        lappend edges $bottom [expr {$bottom + $height}]
        set bottom [expr {$core_ly + ceil(($bottom + $height + 2 * $macro_halo - $core_ly) / $row_height) * $row_height}]
    }
    return $edges
}
set middle [expr {($strip_south + $strip_north) / 2.0}]
set centred [expr {$core_ly + round(($middle - $stack_height / 2.0 - $core_ly) / $row_height) * $row_height}]
set y {}
foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8 9 -9 10 -10} {
    set bottom [expr {$centred + $step * $row_height}]
    if {[pairs_clear [stack_edges $bottom]]} {
        set y $bottom
        break
    }
}
if {$y eq {}} {
    error "floorplan: no row within ten of the strip's centre keeps the RAM edges clear of the M6 pairs"
}
puts [format "floorplan: RAM stack from %.3f um, %d rows off the strip's centre" $y [expr {round(($y - $centred) / $row_height)}]]
foreach name [lsort -dictionary $rams] {
    set master [[$block findInst $name] getMaster]
    set ram_width [expr {[$master getWidth] / double($dbu)}]
    set ram_height [expr {[$master getHeight] / double($dbu)}]
    set x [ram_x_on_track [expr {$core_ux - $ram_width}] east $master]
    place_macro -macro_name $name -location [list $x $y] -orientation R0
    set y [expr {$core_ly + ceil(($y + $ram_height + 2 * $macro_halo - $core_ly) / $row_height) * $row_height}]
}
set ram_top [expr {$y - 2 * $macro_halo}]
foreach inst $macros {
    $inst setPlacementStatus FIRM
}

# ROWS AND TAPS
# The channels are narrower than a row piece needs, so they keep no rows
# and stay free for wires.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $min_row_piece

# PINS
# Pixels enter on the west edge into the strip. Candidates leave on the east
# edge north of the RAM stack. The host bus comes in on the south edge below
# the west column, between the clock pin in the corner and the south-west
# partition, and the resets, test and scan ports below the channel between
# the south partitions, so that no south pin stands under a partition.
set_io_pin_constraint -pin_names [lmap port [get_ports {pix_* cfg_phase}] { get_name $port }] \
    -region [format "left:%.3f-%.3f" [expr {$strip_south + 2}] [expr {$strip_north - 2}]]
set_io_pin_constraint -pin_names [lmap port [get_ports {cand_*}] { get_name $port }] \
    -region [format "right:%.3f-%.3f" [expr {$ram_top + 2 * $macro_halo}] [expr {$core_uy - 2}]]
set clock_x [expr {$die_lx + 2 * $core_margin + 1.0}]
set_io_pin_constraint -pin_names [lmap port [get_ports {axi_*}] { get_name $port }] \
    -region [format "bottom:%.3f-%.3f" [expr {$clock_x + 2.0}] [expr {$west_x - $macro_halo}]]
set_io_pin_constraint -pin_names [lmap port [get_ports {rst_n cfg_rst_n test_mode scan_en scan_in* scan_out*}] { get_name $port }] \
    -region [format "bottom:%.3f-%.3f" [expr {$west_x + $partition_width + 0.5}] [expr {$east_x - 0.5}]]

# A released outline keeps its pins where the hand-off put them.
if {[info exists held_pins]} {
    source $held_pins
} else {
    place_pin -pin_name clk -layer $pin_layer -location [list $clock_x 0]
    place_pins -hor_layers M4 -ver_layers $pin_layer -min_distance $pin_spacing_tracks -min_distance_in_tracks \
        -corner_avoidance [expr {2 * $core_margin}]
}
