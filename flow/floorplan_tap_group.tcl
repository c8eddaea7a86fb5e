# MACROS
# The RAMs stand in two stacks flush with the west and east core edges,
# the west one mirrored so that every RAM's pins face the logic between them.
# Tap t's RAM is the t-th in name order. Lower taps sit nearer the south ports.
set ram_names [lsort -dictionary [lmap ram $macros { $ram getName }]]
set count [llength $ram_names]
set west_count [expr {($count + 1) / 2}]
set stacks [list [lrange $ram_names 0 $west_count-1] [lrange $ram_names $west_count end]]

foreach side $ram_stacks names $stacks {
    set y $core_uy
    foreach name [lreverse $names] {
        set master [[$block findInst $name] getMaster]
        set ram_width [expr {[$master getWidth] / double($dbu)}]
        set ram_height [expr {[$master getHeight] / double($dbu)}]
        set y [expr {$y - $ram_height}]
        set y [expr {$core_ly + floor(($y - $core_ly) / $row_height) * $row_height}]
        if {$side eq "west"} {
            set x [ram_x_on_track $core_lx west $master]
            place_macro -macro_name $name -location [list $x $y] -orientation MY
        } else {
            set x [ram_x_on_track [expr {$core_ux - $ram_width}] east $master]
            place_macro -macro_name $name -location [list $x $y] -orientation R0
        }
        set y [expr {$y - 2 * $macro_halo}]
    }
}
foreach ram $macros {
    $ram setPlacementStatus FIRM
}

# ROWS AND TAPS
# Rows are cut back by the halo around every RAM, and a row piece too short
# to hold its own taps is dropped.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $min_row_piece

# PINS
# Every port is on the south edge. Each tap's pins face its RAM's stack, and
# the shared map, configuration and control pins take the middle half. The
# clock pin is at the middle of the edge, where the top's tree ends.
set quarter [expr {($die_ux - $die_lx) / 4.0}]
set regions [dict create \
    west [format "%s:%.3f-%.3f" $pin_edge [expr {$die_lx + $core_margin}] [expr {$die_lx + $quarter}]] \
    middle [format "%s:%.3f-%.3f" $pin_edge [expr {$die_lx + $quarter}] [expr {$die_ux - $quarter}]] \
    east [format "%s:%.3f-%.3f" $pin_edge [expr {$die_ux - $quarter}] [expr {$die_ux - $core_margin}]]]

set tap_buses {tap_diff tap_key flag_tap}
set groups [dict create west {} middle {} east {}]
foreach bus $tap_buses {
    set bits [lsort -dictionary [lmap port [get_ports $bus\[*\]] { get_name $port }]]
    set per_tap [expr {[llength $bits] / $count}]
    foreach bit $bits {
        regexp {\[(\d+)\]$} $bit -> index
        set side [expr {$index / $per_tap < $west_count ? "west" : "east"}]
        dict lappend groups $side $bit
    }
}
foreach port [get_ports *] {
    set name [get_name $port]
    if {$name eq "clk"} continue
    regsub {\[\d+\]$} $name {} bus
    if {$bus ni $tap_buses} {
        dict lappend groups middle $name
    }
}
dict for {side names} $groups {
    set_io_pin_constraint -pin_names $names -region [dict get $regions $side]
}

place_pin -pin_name clk -layer $pin_layer -location [list [expr {($die_lx + $die_ux) / 2.0}] 0]
place_pins -hor_layers M4 -ver_layers $pin_layer -min_distance $pin_spacing_tracks -min_distance_in_tracks \
    -corner_avoidance [expr {2 * $core_margin}]

