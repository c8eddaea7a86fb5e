source $::env(FLOW_DIR)/open.tcl

# SCAN FLOPS
set scan_masters [dict values [dict create {*}$scan_swaps]]
set flops {}
foreach inst [$block getInsts] {
    if {[string match ${spare_prefix}* [$inst getName]]} continue
    if {[[$inst getMaster] getName] in $scan_masters} {
        lappend flops $inst
    }
}
if {![llength $flops]} {
    error "scan_stitch: no scan flops"
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A flop whose data comes from a flop with an asynchronous clear is the
# next stage of a reset synchronizer, and must never end a chain.
set synchronizer_stages {}
foreach inst $flops {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[$master isSequential] && [$master findMTerm RESETN] ne "NULL"} {
            lappend synchronizer_stages [$inst getName]
        }
    }
}

# ORDER BY CLOCK GROUP AND LOCATION
# The flops are dealt into vertical bands of equal count, one a chain. Within
# a band the flops on one clock net (the clock port, a clock gate's output or
# the configuration clock) are stitched one after another, west group first,
# and each group climbs the west half of its flops row by row and comes back
# down the east half, so it starts and ends near the south edge, where the
# ports are. Shift paths between two clock nets share only the top of the
# tree, so they carry the derates of both branches, and they took most of the
# shift hold buffers when the bands were stitched by location alone.
proc serpentine {items direction strip_height} {
    set rows [dict create]
    foreach item $items {
        dict lappend rows [expr {int([lindex $item 2] / $strip_height)}] $item
    }
    set keys [lsort -integer [dict keys $rows]]
    if {$direction eq "down"} {
        set keys [lreverse $keys]
    }
    set order {}
    set flip 0
    foreach key $keys {
        set row [lsort -integer -index 1 [dict get $rows $key]]
        if {$flip} {
            set row [lreverse $row]
        }
        set flip [expr {!$flip}]
        lappend order {*}[lmap item $row { lindex $item 0 }]
    }
    return $order
}

set strip_height [expr {10 * $row_height * $dbu}]
set by_x [lsort -integer -index 1 [lmap inst $flops { list $inst {*}[center $inst] }]]
set per_chain [expr {int(ceil([llength $by_x] / double($scan_chains)))}]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set band [lrange $by_x [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    set groups [dict create]
    foreach item $band {
        dict lappend groups [[[lindex $item 0] findITerm CLK] getNet] $item
    }
    set group_order [lsort -real -index 0 [lmap {net members} $groups {
        set mean_x [expr {[tcl::mathop::+ {*}[lmap item $members { lindex $item 1 }]] / double([llength $members])}]
        list $mean_x $members
    }]]
    set order {}
    foreach entry $group_order {
        set members [lindex $entry 1]
        set half [expr {[llength $members] / 2}]
        lappend order {*}[serpentine [lrange $members 0 $half-1] up $strip_height] \
            {*}[serpentine [lrange $members $half end] down $strip_height]
    }
    set last [expr {[llength $order] - 1}]
    while {$last > 0 && [[lindex $order $last] getName] in $synchronizer_stages} {
        incr last -1
    }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
    lappend chains $order
    puts "scan_stitch: chain [expr {$scan_chain_offset + $chain}] in [dict size $groups] clock groups"
}

# STITCH
proc remove_dead_net {net} {
    if {[llength [$net getBTerms]]} return
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
        lappend drivers [$iterm getInst]
    }
    odb::dbNet_destroy $net
    foreach inst $drivers {
        set inputs {}
        foreach iterm [$inst getITerms] {
            set other [$iterm getNet]
            if {$other eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
            if {[$iterm isOutputSignal]} return
            lappend inputs $other
        }
        odb::dbInst_destroy $inst
        foreach other $inputs {
            remove_dead_net $other
        }
    }
}

# ASAP7's scan flop has only QN, so every stage inverts the shifted data.
set index $scan_chain_offset
foreach order $chains {
    set in_net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set out_term [$block findBTerm "scan_out\[$index\]"]
    set previous $in_net
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
    }

    # The RTL drives the scan output with a constant; that logic goes.
    set old_net [$out_term getNet]
    $out_term disconnect
    if {$old_net ne "NULL"} {
        remove_dead_net $old_net
    }
    $out_term connect $previous
    puts "scan_stitch: chain $index has [llength $order] flops"
    incr index
}

# SCAN ENABLE TREE
# scan_en is held by case analysis in both modes, so timing repair leaves
# its net alone. Buffers are added here in levels, each driving a run of
# neighbours along the chains.
set enable_net [[$block findBTerm scan_en] getNet]
set loads {}
foreach order $chains {
    foreach inst $order {
        lappend loads [$inst findITerm SE]
    }
}
set buffer_master [[ord::get_db] findMaster $scan_enable_buffer]
set level 0
while {[llength $loads] > $scan_fanout} {
    set next {}
    for {set start 0} {$start < [llength $loads]} {incr start $scan_fanout} {
        set group [lrange $loads $start [expr {$start + $scan_fanout - 1}]]
        set name "scan_en_buffer_${level}_[expr {$start / $scan_fanout}]"
        set buffer [odb::dbInst_create $block $buffer_master $name]
        set net [odb::dbNet_create $block "scan_en_net_${level}_[expr {$start / $scan_fanout}]"]
        set x 0
        set y 0
        foreach iterm $group {
            lassign [center [$iterm getInst]] load_x load_y
            incr x $load_x
            incr y $load_y
            $iterm disconnect
            $iterm connect $net
        }
        [$buffer findITerm Y] connect $net
        $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        lappend next [$buffer findITerm A]
    }
    set loads $next
    incr level
}
foreach iterm $loads {
    $iterm disconnect
    $iterm connect $enable_net
}
global_connect
puts "scan_stitch: scan_en tree of $level levels"

# LEGALIZE
detailed_placement

source $::env(FLOW_DIR)/save.tcl
