source $::env(FLOW_DIR)/open.tcl
set reports $::env(REPORTS)
file mkdir $reports
estimate_parasitics -placement

# TIMING
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/setup_paths.txt
report_checks -path_delay max -group_path_count 200 -sort_by_slack -format end -digits 1 > $reports/setup_ends.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.txt
set wns [worst_slack -max]
set tns [total_negative_slack -max]

# AREA AND CELLS
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set cells 0
set flops 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        set tap_area [expr {$tap_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
        if {[$master isSequential]} {
            incr flops
        }
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
    }
}
report_cell_usage > $reports/cell_usage.txt

# SUMMARY
set summary [open $reports/summary.txt w]
puts $summary [format "setup_wns_ps %.1f" $wns]
puts $summary [format "setup_tns_ps %.1f" $tns]
puts $summary [format "core_um %.3f %.3f" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
puts $summary [format "core_area_um2 %.1f" $core_area]
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "tap_area_um2 %.1f" $tap_area]
puts $summary [format "macro_area_um2 %.1f" $macro_area]
puts $summary [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
puts $summary "cells $cells"
puts $summary "flops $flops"
puts $summary [format "slvt_pct %.1f" [expr {100.0 * $slvt / max($cells, 1)}]]
close $summary
puts [exec cat $reports/summary.txt]
