source $::env(FLOW_DIR)/open_corners.tcl
set_propagated_clock [all_clocks]
set final $::env(FINAL)
file mkdir [file dirname $final]

# CHECKS
check_placement
check_antennas -report_file ${final}_antenna.rpt

# EXTRACTED TIMING
# The stage's input was extracted as sign-off extracts it, and that SPEF is
# the final one.
file copy -force $::env(STAGE_SPEF) ${final}.spef
foreach corner {slow fast} {
    report_checks -path_delay min_max -corner $corner -format end -group_path_count 1 -digits 1
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators

# RAM GRID VIAS
# For a wide M5 strap the grid generator builds the via onto a RAM's M4 pin
# with an M4 enclosure four minimum widths tall, which the kit's M4.W.3
# forbids, and the RAMs' GDS is empty, so nothing covers it. Each such via
# is replaced after routing by one whose M4 enclosure is as tall as its
# cuts, as the generator builds for narrow straps. The enclosure only
# shrinks, so no wire or spacing changes. The old via stays defined but
# unused, and the GDS merge draws only vias in use.
set m4 [[ord::get_db_tech] findLayer M4]
set m4_width [$m4 getWidth]
set narrowed {}
foreach via [$block getVias] {
    set cut_low {}
    set cut_high {}
    set enclosure {}
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getType] eq "CUT" && [$layer getName] eq "V4"} {
            lappend cut_low [$box yMin]
            lappend cut_high [$box yMax]
        } elseif {$layer eq $m4} {
            set enclosure $box
        }
    }
    if {$enclosure eq "" || $cut_low eq ""} continue
    set height [$enclosure getDY]
    if {$height % $m4_width != 0 || ($height / $m4_width) % 2 != 0} continue
    if {[$block findVia "[$via getName]_m4"] ne "NULL"} {
        dict set narrowed $via [$block findVia "[$via getName]_m4"]
        continue
    }
    set narrow [odb::dbVia_create $block "[$via getName]_m4"]
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer eq $m4} {
            odb::dbBox_create $narrow $layer [$box xMin] [tcl::mathfunc::min {*}$cut_low] [$box xMax] [tcl::mathfunc::max {*}$cut_high]
        } else {
            odb::dbBox_create $narrow $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
    }
    dict set narrowed $via $narrow
}
set replaced 0
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach wire [$net getSWires] {
        if {![llength [lmap box [$wire getWires] {expr {[$box isVia] && [dict exists $narrowed [$box getBlockVia]] ? 1 : [continue]}}]]} continue
        set copy [odb::dbSWire_create $net [$wire getWireType]]
        foreach box [$wire getWires] {
            set shape [$box getWireShapeType]
            if {[$box isVia]} {
                set via [expr {[$box getBlockVia] ne "NULL" ? [$box getBlockVia] : [$box getTechVia]}]
                if {[dict exists $narrowed $via]} {
                    set via [dict get $narrowed $via]
                    incr replaced
                }
                lassign [$box getViaXY] x y
                odb::dbSBox_create $copy $via $x $y $shape
            } else {
                odb::dbSBox_create $copy [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $shape
            }
        }
        odb::dbSWire_destroy $wire
    }
}
puts "final: $replaced grid vias narrowed on M4 ([dict size $narrowed] via kinds)"

# FINAL DATABASE
write_db ${final}.odb
write_def ${final}.def
write_verilog -remove_cells [concat [list $tap_master] $fill_cells] ${final}.v
write_sdc ${final}.sdc

# SUMMARY
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set fixed_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master getName] in $fill_cells} continue
    if {[$master isBlock] || [$master getName] eq $tap_master} {
        set fixed_area [expr {$fixed_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
set markers [regexp -all {violation type:} [exec cat [file rootname $::env(STAGE_IN)]_drc.rpt]]
set summary [open ${final}_summary.txt w]
puts $summary [format "setup_wns_ps %.1f" [worst_slack -max]]
puts $summary [format "setup_tns_ps %.1f" [total_negative_slack -max]]
puts $summary [format "hold_wns_ps %.1f" [worst_slack -min]]
puts $summary "router_markers $markers"
puts $summary "cells $cells"
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $fixed_area) / $core_area}]]
close $summary
puts [exec cat ${final}_summary.txt]
