source $::env(FLOW_DIR)/open_corners.tcl
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]

# EDITS OF THE PATCH
# The patch names cells and nets of the routed database. Every net that
# gains or loses a pin is noted, so that only those are routed again.
set touched_nets {}
set new_cells {}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "eco: no net $name in the database"
    }
    return $net
}

proc find_pin {instance pin} {
    set inst [$::block findInst $instance]
    if {$inst eq "NULL"} {
        error "eco: no cell $instance in the database"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: cell $instance has no pin $pin"
    }
    return $iterm
}

proc note_net {net} {
    if {[lsearch -exact $::touched_nets [$net getName]] < 0} {
        lappend ::touched_nets [$net getName]
    }
}

proc remove_cell {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no cell $name to remove"
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            note_net $net
        }
    }
    odb::dbInst_destroy $inst
}

proc add_cell {name master pins} {
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} {
        error "eco: no library cell $master"
    }
    set inst [odb::dbInst_create $::block $cell $name]
    foreach {pin net_name} $pins {
        set net [$::block findNet $net_name]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $::block $net_name]
        }
        [$inst findITerm $pin] connect $net
        note_net $net
    }
    lappend ::new_cells $inst
}

proc connect_output {name net_name} {
    set inst [$::block findInst $name]
    set net [$::block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $net_name]
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect $net
        }
    }
    note_net $net
}

proc move_load {instance pin old new} {
    set iterm [find_pin $instance $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne $old} {
        error "eco: pin $instance/$pin is not on net $old"
    }
    $iterm disconnect
    $iterm connect [find_net $new]
    note_net $net
    note_net [find_net $new]
}

global_route -start_incremental
source $::env(PATCH)
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

# Nets that lost every pin go with the removed cells.
foreach name $touched_nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}
puts "eco: [llength $new_cells] cells added, [llength $touched_nets] nets touched"

# PLACEMENT OF THE NEW CELLS
# Each new cell starts at the centre of the placed cells it connects to,
# new ones placed before it included. Fill is
# taken out only around those places, and every other cell is locked, so
# the legalizer moves nothing but the new cells.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set freed 0
foreach inst $new_cells {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        foreach other [$net getITerms] {
            set peer [$other getInst]
            if {$peer eq $inst || [$peer getPlacementStatus] in {NONE UNPLACED}} continue
            set box [$peer getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    if {[llength $xs] == 0} {
        error "eco: [$inst getName] connects to no placed cell"
    }
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    foreach fill [$block getInsts] {
        if {[lsearch -exact $fill_cells [[$fill getMaster] getName]] < 0} continue
        set box [$fill getBBox]
        set reach [expr {2 * [[$inst getMaster] getWidth] + $row_height}]
        if {abs([$box xMin] - $x) <= $reach && abs([$box yMin] - $y) <= $row_height} {
            odb::dbInst_destroy $fill
            incr freed
        }
    }
}
puts "eco: $freed fill cells taken out around the new cells"

set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement
filler_placement -prefix ROUNDING_FILL_ $fill_cells
global_connect

# ROUTING
# Wires of every touched net are routed again. The rest keep theirs, though
# the router may move a neighbour's wire to make way.
foreach name $touched_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -output_drc $::env(STAGE_OUT)_drc.rpt -droute_end_iter 64 -verbose 1

# TIMING AFTER THE PATCH
# The rounding carries lengthen both update loops by a gate or two. Cells
# on the paths that then fall short of the margin are swapped to the faster
# threshold voltage, which changes no footprint, pin or wire.
extract_parasitics -ext_model_file $rcx_rules
write_spef $::env(STAGE_OUT).spef
read_spef $::env(STAGE_OUT).spef
report_worst_slack -max -digits 1
set patch_setup_margin 25                 ;# ps, with room for the sign-off's own extraction
repair_timing -setup -sequence vt_swap -skip_cell_moves -setup_margin $patch_setup_margin
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -through [get_nets rounding_tap*_mean_carry] -format end -digits 1

source $::env(FLOW_DIR)/save.tcl
