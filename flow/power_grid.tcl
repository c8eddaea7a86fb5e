source $::env(FLOW_DIR)/open.tcl

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 under every row, M5 straps down and M6 straps across.
# The top straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins $grid_top_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 {*}$strap_m5 -extend_to_core_ring
add_pdn_stripe -grid core -layer M6 {*}$strap_m6 -extend_to_core_ring

# ROW ENDS BESIDE THE RAMS
# A row cut back by a RAM's halo can end most of a strap pitch past the last
# M5 pair, and the RAM's clock buffer stands at that end. The rails there are
# fed from one side only, which gave the partition's worst drop at full rate,
# so such an end gets a pair of its own just inside it.
set core_x [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set strap_width [dict get $strap_m5 -width]
set pair_width [expr {2 * $strap_width + [dict get $strap_m5 -spacing]}]
set strap_pitch [dict get $strap_m5 -pitch]
set first_left [expr {$core_x + [dict get $strap_m5 -offset] - $strap_width / 2}]
set halo_reach [expr {round(($macro_halo + 0.01) * $dbu)}]
set row_ends {}
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $ram_master} continue
        set ram [$inst getBBox]
        if {[$box yMin] >= [$ram yMax] + $halo_reach || [$box yMax] <= [$ram yMin] - $halo_reach} continue
        if {abs([$ram xMin] - [$box xMax]) <= $halo_reach} { lappend row_ends [list east [expr {[$box xMax] / double($dbu)}]] }
        if {abs([$box xMin] - [$ram xMax]) <= $halo_reach} { lappend row_ends [list west [expr {[$box xMin] / double($dbu)}]] }
    }
}
foreach end [lsort -unique $row_ends] {
    lassign $end side x
    set steps [expr {($x - $first_left) / $strap_pitch}]
    if {$side eq "east"} {
        set gap [expr {$x - ($first_left + floor($steps - $pair_width / $strap_pitch) * $strap_pitch + $pair_width)}]
        set left [expr {$x - $end_strap_inset - $pair_width}]
    } else {
        set gap [expr {$first_left + ceil($steps) * $strap_pitch - $x}]
        set left [expr {$x + $end_strap_inset}]
    }
    if {$gap <= $end_strap_gap} continue
    set offset [format %.3f [expr {$left + $strap_width / 2 - $core_x}]]
    add_pdn_stripe -grid core -layer M5 {*}[dict remove $strap_m5 -offset] -offset $offset -number_of_straps 1 -extend_to_core_ring
    puts "power grid: M5 pair at [format %.3f [expr {$left}]] um inside the $side row end at $x um ([format %.2f $gap] um from the last pair)"
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# UPPER GRID
# Above the partitions only M7 to M9 carry power. M8 and M9 are fed at the
# bumps and reach the partitions' M6 straps through M7. The via arrays get a
# wider cut pitch than the generator's default, which breaks the kit's via
# spacing rules between M6 and M7 and between M8 and M9. Between M7 and M8
# the default fills a crossing with 182 cuts, and every cut under a 2.0 um
# strap breaks the kit's rule that a via be as wide as the metal above it.
# Three times the default pitch keeps 27 cuts, still four times the cuts of
# the M6 to M7 arrays that carry the same current.
if {$grid_top_layer eq "M9"} {
    add_pdn_stripe -grid core -layer M7 {*}$strap_m7 -extend_to_core_ring
    add_pdn_stripe -grid core -layer M8 {*}$strap_m8 -extend_to_core_ring
    add_pdn_stripe -grid core -layer M9 {*}$strap_m9 -extend_to_core_ring
    add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $via_pitch_m6_m7
    add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $via_pitch_m7_m8
    add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $via_pitch_m8_m9

    define_pdn_grid -name partition -macro -cells $partition_master -grid_over_boundary
    add_pdn_stripe -grid partition -layer M7 {*}$partition_strap_m7
    add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch $via_pitch_m6_m7
    add_pdn_connect -grid partition -layers {M7 M8} -cut_pitch $via_pitch_m7_m8
}

# RAM GRID
# The RAM's supply pins run across it on M4, so denser M5 straps cross them
# and reach up to the M6 straps. At the top the queue RAMs stand in the
# corner farthest from the VDD bumps, so they get M6 straps of their own at
# the M5 pitch, which replace the core's M6 over them, and M7 straps that
# join these to M8.
#
# The upright straps are laid from the RAM's pin edge, not from its west
# edge: the settings' offset is the distance from the pin edge to the
# centre of the nearest strap, and that strap is the ground strap. The pin
# edge is found from the RAM's signal pins and each instance's orientation.
# A RAM with its pins on the east gets the mirror image of the pattern, so
# that no grid via on a supply pin, nor its M4 enclosure, comes near the
# pin access wires at the pin edge in either orientation (laid from the
# west edge, the last strap of a mirrored RAM stood on its pin column).
proc ram_pin_side {master} {
    # West or east in the master's own coordinates.
    set low {}
    set high {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend low [$box xMin]
                lappend high [$box xMax]
            }
        }
    }
    if {$low eq {}} {
        error "power grid: [$master getName] has no signal pin shapes"
    }
    set west [expr {[tcl::mathfunc::max {*}$high] <= [$master getWidth] / 2}]
    set east [expr {[tcl::mathfunc::min {*}$low] >= [$master getWidth] / 2}]
    if {$west == $east} {
        error "power grid: [$master getName] has signal pins on both halves, no single pin edge"
    }
    return [expr {$west ? "west" : "east"}]
}
proc ram_strap_from_pin_edge {strap pin_side width} {
    # Stripe arguments for a RAM whose pins face pin_side, with the
    # strap's offset measured from that edge. pdngen lays straps from the
    # instance's west edge in the order given by -starts_with.
    if {$pin_side eq "west"} {
        return [concat $strap -starts_with GROUND]
    }
    set pitch [dict get $strap -pitch]
    set pair_span [expr {[dict get $strap -width] + [dict get $strap -spacing]}]
    set from_west [expr {$width - [dict get $strap -offset] - $pair_span}]
    set offset [expr {$from_west - floor($from_west / $pitch) * $pitch}]
    return [concat [dict replace $strap -offset [format %.4f $offset]] -starts_with POWER]
}
set ram_master_object [[ord::get_db] findMaster $ram_master]
set ram_width [expr {[$ram_master_object getWidth] / double($dbu)}]
set master_side [ram_pin_side $ram_master_object]
set flipped_side [dict get {west east east west} $master_side]
set ram_orients {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $ram_master_object} continue
    set orient [$inst getOrient]
    switch -- $orient {
        R0 - MX { dict lappend ram_orients $master_side $orient }
        MY - R180 { dict lappend ram_orients $flipped_side $orient }
        default { error "power grid: RAM [$inst getName] in orientation $orient, whose pins do not face west or east" }
    }
}
foreach side [lsort [dict keys $ram_orients]] {
    set orients [lsort -unique [dict get $ram_orients $side]]
    set grid ram_pins_$side
    define_pdn_grid -name $grid -macro -cells $ram_master -orient $orients -grid_over_boundary
    add_pdn_stripe -grid $grid -layer M5 {*}[ram_strap_from_pin_edge $ram_strap_m5 $side $ram_width]
    add_pdn_connect -grid $grid -layers {M4 M5}
    add_pdn_connect -grid $grid -layers {M5 M6}
    if {$grid_top_layer eq "M9"} {
        add_pdn_stripe -grid $grid -layer M6 {*}$ram_strap_m6
        add_pdn_stripe -grid $grid -layer M7 {*}[ram_strap_from_pin_edge $ram_strap_m7 $side $ram_width]
        add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch $via_pitch_m6_m7
        add_pdn_connect -grid $grid -layers {M7 M8} -cut_pitch $via_pitch_m7_m8
    }
    puts "power grid: RAMs in [join $orients {, }] have their pins on the $side edge; M5 straps [ram_strap_from_pin_edge $ram_strap_m5 $side $ram_width]"
}

pdngen

# CHECKS
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

source $::env(FLOW_DIR)/save.tcl
