# PLACEMENT REGIONS
# Unguided, the placer gathers the spine and the four bin keys in the west
# third of the strip: the spine's registers have no fixed cell at either
# end, and the bin keys share the 150 threshold wires from the host bus.
# Each unit's registers get a region taken from the partitions' boxes. Only
# registers keep their unit's name, and the logic between them follows.
source $::env(FLOW_DIR)/regions.tcl

set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set die [$block getDieArea]
set die_lx [expr {[$die xMin] / double($dbu)}]
set die_ux [expr {[$die xMax] / double($dbu)}]

set partitions {}
set rams {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $partition_master} {
        lappend partitions [$inst getName]
    } elseif {$master eq $ram_master} {
        lappend rams $inst
    }
}
set partitions [lsort -dictionary $partitions]

# The strip runs from the core's south edge to the partitions' halo. Its
# north third takes the tap-offs and its south third the host units.
set west_partition [box_um [$block findInst [lindex $partitions 0]]]
set strip_top [expr {[lindex $west_partition 1] - $macro_halo}]
set band [expr {($strip_top - $core_ly) / 3.0}]

# INGRESS
# West of the first partition, beside the pixel pins.
guide_region ingress [list $core_lx $core_ly [lindex $west_partition 0] $strip_top] [movable_cells {u_ingress.*}]

# TAP-OFFS
# Under each partition's pins: its bin keys and the spine's last stage of
# its slice. The slice width is the spine register count over the groups.
set slice_width [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^u_spine\.(group_\w+)\\?\[\d+} [$inst getName] -> bus]} {
        dict incr slice_width $bus
    }
}
dict for {bus count} $slice_width {
    dict set slice_width $bus [expr {$count / [llength $partitions]}]
}
set spine_slices [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^u_spine\.(group_\w+)\\?\[(\d+)} [$inst getName] -> bus bit]} {
        dict lappend spine_slices [expr {$bit / [dict get $slice_width $bus]}] $inst
    }
}
foreach name $partitions {
    regexp {(\d+)$} $name -> index
    lassign [box_um [$block findInst $name]] west south east north
    guide_region tapoff$index [list $west [expr {$strip_top - $band}] $east $strip_top] \
        [concat [movable_cells u_binkey$index.*] [dict get $spine_slices $index]]
}

# HOST BUS
# The AXI slave, the configuration clock and the map bridge take the south
# third below the middle of the die, where the host bus pins are.
set third [expr {($die_ux - $die_lx) / 3.0}]
guide_region host [list [expr {$die_lx + $third}] $core_ly [expr {$die_ux - $third}] [expr {$core_ly + $band}]] \
    [movable_cells {u_axil.* u_clkgen.* u_map_bridge.*}]

# COLLECTOR AND QUEUE
# From the middle of the last partition to the queue RAMs' halo, below the
# last tap-off.
set east_partition [box_um [$block findInst [lindex $partitions end]]]
set ram_west [tcl::mathfunc::min {*}[lmap ram $rams {lindex [box_um $ram] 0}]]
guide_region queue [list [expr {([lindex $east_partition 0] + [lindex $east_partition 2]) / 2.0}] $core_ly \
    [expr {$ram_west - $macro_halo}] [expr {$strip_top - $band}]] [movable_cells {u_collect.* u_cand_queue.*}]
