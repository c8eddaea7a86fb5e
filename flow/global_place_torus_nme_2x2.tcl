# PLACEMENT REGIONS
# As in the base row, each unit's registers get a region taken from the
# partitions' boxes, and the logic between them follows. The strip between
# the rows is cut into three bands: the north band under the north
# partitions' pins, the south band over the south partitions' pins, and the
# middle band for the host units and the queue.
source $::env(FLOW_DIR)/regions.tcl

set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]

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
set boxes [lmap name $partitions {box_um [$block findInst $name]}]

set north_west [lindex $boxes 0]
set south_west [lindex $boxes 2]
set strip_south [expr {[lindex $south_west 3] + $macro_halo}]
set strip_north [expr {[lindex $north_west 1] - $macro_halo}]
set band [expr {($strip_north - $strip_south) / 3.0}]

# INGRESS
# West of the partitions, beside the pixel pins.
guide_region ingress [list $core_lx $strip_south [lindex $north_west 0] $strip_north] [movable_cells {u_ingress.*}]

# TAP-OFFS
# Each partition's bin keys and the spine's last stage of its slice, in the
# band beside the partition's pins.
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
foreach name $partitions box $boxes {
    regexp {(\d+)$} $name -> index
    lassign $box west south east north
    if {$south > $strip_north} {
        set region [list $west [expr {$strip_north - $band}] $east $strip_north]
    } else {
        set region [list $west $strip_south $east [expr {$strip_south + $band}]]
    }
    guide_region tapoff$index $region [concat [movable_cells u_binkey$index.*] [dict get $spine_slices $index]]
}

# HOST BUS
# The AXI slave, the configuration clock and the map bridge take the middle
# band between the two columns of partitions' clock pins, from where their
# configuration and map wires reach all four partitions.
set west_middle [expr {([lindex $north_west 0] + [lindex $north_west 2]) / 2.0}]
set north_east [lindex $boxes 1]
set east_middle [expr {([lindex $north_east 0] + [lindex $north_east 2]) / 2.0}]
guide_region host [list $west_middle [expr {$strip_south + $band}] $east_middle [expr {$strip_north - $band}]] \
    [movable_cells {u_axil.* u_clkgen.* u_map_bridge.*}]

# COLLECTOR AND QUEUE
# From the middle of the east partitions to the queue RAMs' halo, in the
# middle band.
set ram_west [tcl::mathfunc::min {*}[lmap ram $rams {lindex [box_um $ram] 0}]]
guide_region queue [list $east_middle [expr {$strip_south + $band}] [expr {$ram_west - $macro_halo}] [expr {$strip_north - $band}]] \
    [movable_cells {u_collect.* u_cand_queue.*}]
