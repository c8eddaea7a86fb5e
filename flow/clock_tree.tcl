source $::env(FLOW_DIR)/open_corners.tcl
source $::env(FLOW_DIR)/loop_margin.tcl
set_dont_use $dont_use_cells

proc location {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# CLOCK PIN ON TRACK
# The floorplan places the clock pin at a point, off its layer's tracks and
# half outside the die, and the router then leaves the die to reach it. It
# is placed again at the same point, snapped to a track inside the die.
set clock_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
set clock_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2.0 / $dbu}]
set clock_y [expr {([$clock_box yMin] + [$clock_box yMax]) / 2.0 / $dbu}]
place_pin -pin_name clk -layer [[$clock_box getTechLayer] getName] -location [list $clock_x $clock_y] -force_to_die_boundary

# PORT BUFFERS
# Every port that switches gets a buffer of its own. Later repairs remove
# buffers that they find idle, so each buffer on a port's net is kept.
buffer_ports
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$port getName] eq "clk" || [$net getSigType] in {POWER GROUND}} continue
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[string match BUF* [$master getName]]} {
            [$iterm getInst] setDoNotTouch 1
        }
    }
}
detailed_placement

# RAM CLOCK PINS
# The tree builder puts macros on a tree of their own, which clocks the RAMs
# well before the flops around them and costs many hold buffers. Their clock
# pins leave the clock net here and join the nearest leaf of the register
# tree once it is built. A RAM behind its own clock gate moves with the gate,
# whose clock pin is then the one that leaves the net.
set ram_clock_pins {}
set ram_sinks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $ram_master} continue
    foreach name $ram_clock_terms {
        set iterm [$inst findITerm $name]
        dict lappend ram_sinks [$inst getName] $iterm
        set driver [net_driver [$iterm getNet]]
        if {$driver ne "" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
            set iterm [[$driver getInst] findITerm CLK]
            if {[$iterm getNet] eq "NULL"} continue
        }
        lappend ram_clock_pins [$inst getName] $iterm [[$iterm getNet] getName]
        $iterm disconnect
    }
}

# CLOCK TREE
# Clock wires are estimated on M5, whose resistance is well below the kit's
# default clock wire.
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
set clock_tree_options [expr {[info exists ::env(CLOCK_TREE_OPTIONS)] ? $::env(CLOCK_TREE_OPTIONS) : {}}]
source $::env(FLOW_DIR)/clock_tree_$level.tcl

# RAMS ON THE REGISTER TREE
# A RAM's two clock pins load a leaf like forty flops, so each RAM gets
# buffers of its own. Its feed is the net of the free-running tree whose
# arrival puts the RAM's clock pins the level's lead before the registers'
# mean arrival, because the RAM's inputs need 50 ps of hold. Arrivals are
# the late ones at the slow corner on placement estimates, and the
# buffers' delay is measured on the first RAM.
# Only buffers are followed from the RAM's own clock net, so a RAM never
# lands behind a clock gate that its old net did not pass.
proc tree_nets {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set next [[[$iterm getInst] findITerm Y] getNet]
            if {$next ne "NULL"} {
                lappend nets {*}[tree_nets $next]
            }
        }
    }
    return $nets
}

proc pin_arrival {iterm} {
    get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set register_arrivals {}
foreach pin [all_registers -clock_pins -edge_triggered] {
    set cell [get_property [get_property $pin instance] liberty_cell]
    if {[get_property $cell is_clock_gate] || [get_property $cell is_macro] || [get_property $cell is_memory]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {[string match -nocase *inf* $arrival]} continue   ;# spare flops, clock pin tied
    lappend register_arrivals $arrival
}
set ram_target [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals] - $ram_clock_lead}]
puts [format "clock_tree: registers at %.1f ps, RAM clock pins aimed at %.1f ps" [expr {$ram_target + $ram_clock_lead}] $ram_target]

set ram_buffer_master [[ord::get_db] findMaster $ram_clock_buffer]
set ram_pins {}
set ram_roots {}
foreach {name iterm root} $ram_clock_pins {
    dict lappend ram_pins $name $iterm
    dict set ram_roots $name $root
}
set ram_stage 75.0                      ;# ps, two buffers, the gate and the pins, until measured
set ram_index 0
foreach {name pins} $ram_pins {
    set ram [$block findInst $name]
    set root [dict get $ram_roots $name]
    set sinks [dict get $ram_sinks $name]
    lassign [[lindex $sinks 0] getAvgXY] found x y

    set candidates {}
    foreach net [tree_nets [$block findNet $root]] {
        set driver [net_driver $net]
        if {$driver eq "" || [string match clkbuf_ram_* [[$driver getInst] getName]]} continue
        lassign [location $driver] dx dy
        set miss [expr {abs([pin_arrival $driver] + $ram_stage - $ram_target)}]
        lappend candidates [list $net $miss [expr {abs($dx - $x) + abs($dy - $y)}]]
    }
    if {![llength $candidates]} {
        error "clock_tree: no buffered net under $root for [$ram getName]"
    }

    # Two buffers: one beside the feed's driver drives the wire across, one
    # beside the RAM drives its pins, so that neither net is both long and
    # heavy. A RAM's own clock gate goes in front of the second buffer,
    # because the gate cannot drive the pins' 50 fF with a clean edge.
    set near_buffer [odb::dbInst_create $block $ram_buffer_master clkbuf_ram_${ram_index}_feed]
    set middle [odb::dbNet_create $block clknet_ram_${ram_index}_feed]
    $middle setSigType CLOCK
    [$near_buffer findITerm Y] connect $middle
    set buffer [odb::dbInst_create $block $ram_buffer_master clkbuf_ram_$ram_index]
    set net [odb::dbNet_create $block clknet_ram_$ram_index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    set gate [[lindex $pins 0] getInst]
    set stage_pins [list [$near_buffer findITerm A] [$buffer findITerm A]]
    if {[string match ICG* [[$gate getMaster] getName]]} {
        [$gate findITerm CLK] connect $middle
        set gated [[$gate findITerm GCLK] getNet]
        $gated setSigType CLOCK
        foreach iterm $sinks {
            $iterm disconnect
            $iterm connect $net
        }
        [$buffer findITerm A] connect $gated
        lappend stage_pins [$gate findITerm CLK]
    } else {
        [$buffer findITerm A] connect $middle
        foreach iterm $pins {
            $iterm connect $net
        }
        set gate ""
    }
    set box [$ram getBBox]
    set side [expr {$x > ([$box xMin] + [$box xMax]) / 2 ? 1 : -1}]
    set buffer_x [expr {$x + $side * int(($macro_halo + 0.5) * $dbu) - ($side < 0 ? [$ram_buffer_master getWidth] : 0)}]
    $buffer setLocation $buffer_x $y
    $buffer setPlacementStatus PLACED
    $near_buffer setPlacementStatus PLACED
    if {$gate ne ""} {
        set gate_x [expr {$side > 0 ? $buffer_x + [$ram_buffer_master getWidth] : $buffer_x - [[$gate getMaster] getWidth]}]
        $gate setLocation $gate_x $y
        $gate setPlacementStatus PLACED
    }

    # Feeds are tried in the order of their expected miss, the nearer first
    # where two miss alike, and each is timed with the buffers in place. The
    # first that lands within the window with clean edges is kept, or else
    # the one that missed least.
    set ranked [lsort -real -index 1 [lsort -real -index 2 $candidates]]
    set best ""
    foreach candidate [lrange $ranked 0 23] {
        set feed [lindex $candidate 0]
        [$near_buffer findITerm A] disconnect
        [$near_buffer findITerm A] connect $feed
        lassign [location [net_driver $feed]] near_x near_y
        $near_buffer setLocation $near_x $near_y
        estimate_parasitics -placement
        set arrival [pin_arrival [lindex $sinks 0]]
        set slews [lmap pin [concat $stage_pins $sinks] {
            get_property [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]] slew_max
        }]
        set slew [tcl::mathfunc::max {*}$slews]
        set miss [expr {abs($arrival - $ram_target)}]
        puts [format "clock_tree:   %s tried on %s, clock pins at %.1f ps, slew %.1f ps" [$ram getName] [$feed getName] $arrival $slew]
        if {$slew <= $ram_clock_slew && ($best eq "" || $miss < [lindex $best 1])} {
            set best [list $feed $miss $arrival]
        }
        if {$slew <= $ram_clock_slew && $miss <= $ram_clock_window} break
    }
    if {$best eq ""} {
        error "clock_tree: no feed for [$ram getName] keeps the slew of its buffers within $ram_clock_slew ps"
    }
    lassign $best feed miss arrival
    [$near_buffer findITerm A] disconnect
    [$near_buffer findITerm A] connect $feed
    lassign [location [net_driver $feed]] near_x near_y
    $near_buffer setLocation $near_x $near_y
    set ram_stage [expr {$arrival - [pin_arrival [net_driver $feed]]}]
    puts [format "clock_tree: %s on %s, fed from %s, clock pins at %.1f ps" [$ram getName] [$buffer getName] [$feed getName] $arrival]
    incr ram_index
}
estimate_parasitics -placement
detailed_placement
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

# CONSTRAINTS ON THE BUILT TREE
# The port budgets count from the registers' mean clock arrival, which the
# constraints read only once the tree stands.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew

# SETUP
# Hold waits for the routed extraction of the post-route stage, because
# buffers added on the estimates here were partly margin that sign-off did
# not need.
repair_design
repair_setup_with_loop_margin $setup_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

source $::env(FLOW_DIR)/save.tcl
