source $::env(FLOW_DIR)/open.tcl
set faults {}

# UNCONSTRAINED ENDPOINTS
with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
if {[string trim $text] ne ""} {
    lappend faults "unconstrained endpoints: [lindex [split [string trim $text] \n] 0]"
}

# SUPPLY PINS
set open_supplies {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
            lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $open_supplies]} {
    lappend faults "[llength $open_supplies] supply pins not on VDD or VSS, such as [lindex $open_supplies 0]"
}

# POWER GRID
foreach net {VDD VSS} {
    if {[$block findNet $net] eq "NULL"} {
        lappend faults "no $net net"
    } elseif {[catch { check_power_grid -net $net -floorplanning } message]} {
        lappend faults "power grid $net: $message"
    }
}

# MACROS
# Each must be fixed, lie inside the core on the manufacturing grid, and
# overlap no other macro.
set core [$block getCoreArea]
set grid [expr {int(round($manufacturing_grid * $dbu))}]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        lappend faults "macro $name is off the manufacturing grid"
    }
    foreach {other other_box} $boxes {
        if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
            [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
            lappend faults "macros $name and $other overlap"
        }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# THRESHOLD VOLTAGES
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
    incr cells
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}
if {$slvt > $max_slvt_share * $cells} {
    lappend faults [format "SLVT on %d of %d cells, over %.0f%%" $slvt $cells [expr {100 * $max_slvt_share}]]
}
puts [format "check_stage: SLVT on %d of %d cells" $slvt $cells]

# PLACEMENT
if {[catch { check_placement -verbose } message]} {
    lappend faults "placement: $message"
}

foreach fault $faults {
    puts "check_stage: FAIL $fault"
}
if {[llength $faults]} {
    exit 1
}
puts "check_stage: PASS"
