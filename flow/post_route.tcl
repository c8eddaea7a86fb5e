source $::env(FLOW_DIR)/open_corners.tcl
source $::env(FLOW_DIR)/loop_margin.tcl
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]

# TIMING ON THE EXTRACTED ROUTES
# The stage's input was extracted as sign-off extracts it, and the
# constraints were read after it.
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# REPAIR
# Every cell that exists now and keeps its master stays where it is. The
# repair adds buffers and resizes cells, and only those are placed.
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

# The functional pass repairs limits, setup and hold. The scan shift pass
# that follows it, on its own extraction, repairs only hold, because shift
# clocks the configuration registers through the test mux and not through
# the divider, which moves their hold by some picoseconds.
set repair_mode [expr {[info exists ::env(REPAIR_MODE)] ? $::env(REPAIR_MODE) : "func"}]
global_route -start_incremental
remove_fillers
if {$repair_mode eq "func"} {
    repair_design
    repair_setup_with_loop_margin $setup_margin
}

# TEST NETS
# With its ports held by case analysis, a test net has no edge in the timer,
# so the repair above leaves its slew alone, and the top's scan_en reached
# u_group3 at 276 ps against the partition pin's 271 ps limit. Design-rule
# repair runs again with the case analysis lifted, and the functional
# constraints' value is put back.
if {$repair_mode eq "func" && [info exists case_ports_repaired]} {
    set case_ports [get_ports $case_ports_repaired]
    unset_case_analysis $case_ports
    repair_design
    set_case_analysis 0 $case_ports
}
# Where the level sets partition_hold_uncertainty, its hold repair also
# keeps the partitions' inputs above their hold minima plus the flat check's
# margin, which the partition's timing view does not carry. The repair then
# sees that uncertainty at the partitions' clock pins.
set partition_pins {}
if {[info exists partition_hold_uncertainty]} {
    set partition_pins [get_pins -of_objects [get_cells -filter "ref_name == $partition_master"] -filter "name == clk"]
    set_clock_uncertainty -hold $partition_hold_uncertainty $partition_pins
    puts "post_route: hold uncertainty $partition_hold_uncertainty ps at [llength $partition_pins] partition clock pins"
}
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin {*}$hold_repair_options
if {$partition_pins ne {}} {
    unset_clock_uncertainty -hold $partition_pins
}

set changed {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement
puts "post_route: [llength $changed] cells added or resized"

filler_placement $fill_cells
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

# ROUTING OF THE CHANGED NETS
# Nets of added and resized cells lose their wires and are routed again.
set touched {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set touched [$net getName] $net
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "post_route: [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -output_drc $::env(STAGE_OUT)_drc.rpt -droute_end_iter 64 -verbose 1

source $::env(FLOW_DIR)/save.tcl
