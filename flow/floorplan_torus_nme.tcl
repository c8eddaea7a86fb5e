# PARTITIONS
# The four partitions stand in one row along the north edge, in name order
# from west to east, centred, with plain channels between them.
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
set master [[$block findInst [lindex $partitions 0]] getMaster]
set partition_width [expr {[$master getWidth] / double($dbu)}]
set partition_height [expr {[$master getHeight] / double($dbu)}]
set channel [expr {round($partition_channel / $site_width) * $site_width}]
set row_width [expr {[llength $partitions] * $partition_width + ([llength $partitions] - 1) * $channel}]
set x [expr {$core_lx + ($core_ux - $core_lx - $row_width) / 2.0}]
set x [expr {$core_lx + round(($x - $core_lx) / $site_width) * $site_width}]
set partition_y [expr {$core_ly + floor(($core_uy - $partition_height - $core_ly) / $row_height) * $row_height}]
foreach name $partitions {
    place_macro -macro_name $name -location [list $x $partition_y] -orientation R0
    set x [expr {$x + $partition_width + $channel}]
}

# QUEUE RAMS
# The two queue RAMs stand in a stack flush with the core's south-east
# corner, beside the collector, unmirrored so that their pins face west.
set y $core_ly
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
# The channels between partitions are narrower than a row piece needs, so
# they keep no rows and stay free for wires.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $min_row_piece

# PINS
# Pixels enter on the west edge beside the south strip and candidates leave
# on the east edge above the queue RAMs. The host bus takes the middle of the
# south edge, and the clock the south-west corner.
set strip_top [expr {$partition_y - $macro_halo}]
set third [expr {($die_ux - $die_lx) / 3.0}]
set_io_pin_constraint -pin_names [lmap port [get_ports {pix_* cfg_phase}] { get_name $port }] \
    -region [format "left:%.3f-%.3f" [expr {$core_ly + 2}] $strip_top]
set_io_pin_constraint -pin_names [lmap port [get_ports {cand_*}] { get_name $port }] \
    -region [format "right:%.3f-%.3f" [expr {$ram_top + 2 * $macro_halo}] [expr {$core_uy - 2}]]
set_io_pin_constraint -pin_names [lmap port [get_ports {axi_*}] { get_name $port }] \
    -region [format "bottom:%.3f-%.3f" [expr {$die_lx + $third}] [expr {$die_ux - $third}]]
set_io_pin_constraint -pin_names [lmap port [get_ports {rst_n cfg_rst_n test_mode scan_en scan_in* scan_out*}] { get_name $port }] \
    -region bottom:*

# A released outline keeps its pins where the hand-off put them.
if {[info exists held_pins]} {
    source $held_pins
} else {
    place_pin -pin_name clk -layer $pin_layer -location [list [expr {$die_lx + 2 * $core_margin + 1.0}] 0]
    place_pins -hor_layers M4 -ver_layers $pin_layer -min_distance $pin_spacing_tracks -min_distance_in_tracks \
        -corner_avoidance [expr {2 * $core_margin}]
}
