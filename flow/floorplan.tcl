source $::env(FLOW_DIR)/open.tcl

# CORE SIZE
# The core holds the synthesized cells, the taps and the macros at the
# target utilization. Taps are estimated from a first sizing and added.
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set tap_master_db [[ord::get_db] findMaster $tap_master]
set tap_area [expr {double([$tap_master_db getWidth]) * [$tap_master_db getHeight] / $dbu / $dbu}]

set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set width [expr {sqrt($core_area / $core_aspect)}]
set rows [expr {$core_aspect * $width / $row_height}]
set taps [expr {$rows * ($width / $tap_distance + 2)}]
set core_area [expr {($cell_area + $macro_area + $taps * $tap_area) / $core_utilization}]

set width [expr {ceil(sqrt($core_area / $core_aspect) / $site_width) * $site_width}]
set height [expr {ceil($core_area / $width / $row_height) * $row_height}]

# A block whose outline has been handed off keeps it when its netlist
# changes, so that no edge or pin moves under the chip's floorplan.
if {[info exists core_size]} {
    lassign $core_size width height
}
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um" $cell_area $macro_area $width $height]

set die_width [expr {$width + 2 * $core_margin}]
set die_height [expr {$height + 2 * $core_margin}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $width}] [expr {$core_margin + $height}]]
source $tracks_script
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# MACROS AND PINS
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set die [$block getDieArea]
set die_lx [expr {[$die xMin] / double($dbu)}]
set die_ly [expr {[$die yMin] / double($dbu)}]
set die_ux [expr {[$die xMax] / double($dbu)}]
set die_uy [expr {[$die yMax] / double($dbu)}]

# RAM PIN ACCESS
# A RAM's pins are short M4 stubs at its edge, reached from M5 only where an
# M5 track runs over them. A RAM flush with a core edge lands wherever the
# core's size puts that edge, and some places left no track on the stubs
# (router markers at every pin). [ram_x_on_track X SIDE MASTER] moves a RAM
# away from the edge by less than a track pitch, so that a track centre
# lies ram_pin_track_inset um inside its pins from the RAM's outer edge.
# SIDE is west for a RAM flush with the west edge (mirrored, pins east) and
# east for one flush with the east edge (pins west).
proc ram_x_on_track {x side master} {
    global block dbu ram_pin_track_inset
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
    set tracks [lsort -integer [$grid getGridX]]
    set width [$master getWidth]
    set origin [expr {round($x * $dbu)}]
    set inset [expr {round($ram_pin_track_inset * $dbu)}]
    if {$side eq "east"} {
        # Pins at the RAM's west edge: the nearest track at or west of the
        # pin's aim gives the largest x that stays within the core.
        set aim [expr {$origin + $inset}]
        set best {}
        foreach track $tracks {
            if {$track <= $aim} {
                set best $track
            }
        }
        set moved [expr {$best - $inset}]
    } else {
        # Pins at the RAM's east edge: the nearest track at or east of the aim.
        set aim [expr {$origin + $width - $inset}]
        set best {}
        foreach track [lreverse $tracks] {
            if {$track >= $aim} {
                set best $track
            }
        }
        set moved [expr {$best + $inset - $width}]
    }
    if {$best eq {}} {
        error "floorplan: no M5 track near the pins of a RAM at x $x"
    }
    return [expr {$moved / double($dbu)}]
}

# The level's layout: the top has the base row and the square derivative.
set layout $level
if {[info exists ::env(LAYOUT)]} {
    set layout $::env(LAYOUT)
}
source $::env(FLOW_DIR)/floorplan_$layout.tcl

source $::env(FLOW_DIR)/save.tcl
