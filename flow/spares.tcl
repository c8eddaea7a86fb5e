source $::env(FLOW_DIR)/open.tcl

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set tie_master [[ord::get_db] findMaster [lindex $tie_low 0]]
set tie_pin [lindex $tie_low 1]
set spares {}
set spare_nets {}
set anchors [dict create]

# SPARE GROUP
# The inputs of a group's cells are tied low through tie cells of the
# group, each with at most the kit's tie fanout of input pins, and every
# output is left open. The cells start on the anchor and the legalizer
# spreads them round it.
proc add_group {name x y mix} {
    global block tie_master tie_pin spares spare_nets anchors spare_tie_fanout
    set members {}
    set loads {}
    foreach {master_name count} $mix {
        set master [[ord::get_db] findMaster $master_name]
        if {$master eq "NULL"} {
            error "spares: no library cell $master_name"
        }
        set function [lindex [split $master_name _] 0]
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $block $master ${name}_${function}_$index]
            set inputs {}
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
                    lappend inputs $iterm
                }
            }
            lappend loads $inputs
            lappend members $inst
        }
    }

    set tie_index 0
    set pins 0
    set net NULL
    foreach inputs $loads {
        if {$net eq "NULL" || $pins + [llength $inputs] > $spare_tie_fanout} {
            set tie [odb::dbInst_create $block $tie_master ${name}_tie_$tie_index]
            set net [odb::dbNet_create $block ${name}_tie_low_$tie_index]
            [$tie findITerm $tie_pin] connect $net
            lappend members $tie
            lappend spare_nets $net
            set pins 0
            incr tie_index
        }
        foreach iterm $inputs {
            $iterm connect $net
        }
        incr pins [llength $inputs]
    }

    foreach inst $members {
        set master [$inst getMaster]
        $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $inst setPlacementStatus PLACED
        lappend spares $inst
        dict set anchors [$inst getName] [list $x $y]
    }
    return [llength $members]
}

# TARGETED SETS
# One set for each update loop of each pipeline, where the rounding patch
# joins the loop: the adder cells that take its carries and the nearest cell
# of each operand, as the patch script finds them on this placement.
set targeted 0
if {[llength $spare_sets]} {
    set anchor_file [open $::env(SPARE_ANCHORS)]
    set anchor_lines [split [read $anchor_file] "\n"]
    close $anchor_file
    set placed_sets 0
    foreach line $anchor_lines {
        if {[string match "#*" $line] || [string trim $line] eq ""} continue
        lassign $line kind key x y
        if {![dict exists $spare_sets $kind]} {
            error "spares: no mix for the $kind anchors"
        }
        set x [expr {round($x * $dbu)}]
        set y [expr {round($y * $dbu)}]
        incr targeted [add_group ${spare_prefix}${kind}$key $x $y [dict get $spare_sets $kind]]
        incr placed_sets
        puts [format "spares: %s set of pipeline %s at %.2f %.2f" $kind $key [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
    if {!$placed_sets} {
        error "spares: no anchors in $::env(SPARE_ANCHORS)"
    }
}

# FREE ROW AREA
# Row pieces by row, so that a point is looked up in its own row only.
set row_pitch [expr {round($row_height * $dbu)}]
set core [$block getCoreArea]
set pieces [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend pieces [expr {([$box yMin] - [$core yMin]) / $row_pitch}] [list [$box xMin] [$box xMax]]
}

proc is_free {x y} {
    global pieces core row_pitch
    set key [expr {($y - [$core yMin]) / $row_pitch}]
    if {![dict exists $pieces $key]} {
        return 0
    }
    foreach piece [dict get $pieces $key] {
        if {$x >= [lindex $piece 0] && $x < [lindex $piece 1]} {
            return 1
        }
    }
    return 0
}

# GENERIC CLUSTERS
# The core is cut into bins of about the level's pitch. A bin with enough
# free rows gets a cluster on the free point nearest its free centroid, so
# the channels and the strip between the macros are covered too.
set width [expr {[$core dx] / double($dbu)}]
set height [expr {[$core dy] / double($dbu)}]
set columns [expr {max(1, round($width / $spare_pitch))}]
set rows [expr {max(1, round($height / $spare_pitch))}]
set bin_width [expr {$width / $columns}]
set bin_height [expr {$height / $rows}]
set step [expr {round($spare_sample * $dbu)}]
set generic 0
set clusters 0
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x0 [expr {[$core xMin] + round($column * $bin_width * $dbu)}]
        set y0 [expr {[$core yMin] + round($row * $bin_height * $dbu)}]
        set x1 [expr {[$core xMin] + round(($column + 1) * $bin_width * $dbu)}]
        set y1 [expr {[$core yMin] + round(($row + 1) * $bin_height * $dbu)}]
        set free {}
        set total 0
        for {set y [expr {$y0 + $step / 2}]} {$y < $y1} {incr y $step} {
            for {set x [expr {$x0 + $step / 2}]} {$x < $x1} {incr x $step} {
                incr total
                if {[is_free $x $y]} {
                    lappend free [list $x $y]
                }
            }
        }
        if {$total == 0 || [llength $free] < $spare_min_free * $total} continue
        set mean_x [expr {[tcl::mathop::+ {*}[lmap point $free { lindex $point 0 }]] / double([llength $free])}]
        set mean_y [expr {[tcl::mathop::+ {*}[lmap point $free { lindex $point 1 }]] / double([llength $free])}]
        set best [lindex [lsort -real -index 0 [lmap point $free {
            list [expr {abs([lindex $point 0] - $mean_x) + abs([lindex $point 1] - $mean_y)}] {*}$point
        }]] 0]
        incr generic [add_group ${spare_prefix}c${row}_$column [lindex $best 1] [lindex $best 2] $spare_cluster_mix]
        incr clusters
    }
}
puts "spares: $clusters generic clusters in a grid of $columns x $rows bins"
global_connect

# LEGALIZE AND HOLD
# The legalizer places the spares among the placed logic, and from here they
# stay fixed. Repair, resizing and the scan stitch leave them alone.
detailed_placement
check_placement
set area 0.0
set largest 0.0
set moved 0.0
foreach inst $spares {
    lassign [center $inst] x y
    lassign [dict get $anchors [$inst getName]] anchor_x anchor_y
    set distance [expr {(abs($x - $anchor_x) + abs($y - $anchor_y)) / double($dbu)}]
    set largest [expr {max($largest, $distance)}]
    set moved [expr {$moved + $distance}]
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
}
foreach net $spare_nets {
    $net setDoNotTouch 1
}
puts [format "spares: %d cells (%d targeted, %d in clusters), %.1f um2" [llength $spares] $targeted $generic $area]
puts [format "spares: distance from the anchor %.2f um on average, %.2f um at most" \
    [expr {$moved / [llength $spares]}] $largest]

source $::env(FLOW_DIR)/save.tcl
