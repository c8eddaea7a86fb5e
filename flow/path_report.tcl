source $::env(KIT_SETTINGS)
source $::env(LEVEL_SETTINGS)
set corner $::env(CORNER)

# LIBRARIES OF ONE CORNER
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $partition_lefs] {
    read_lef $lef
}
set corner_libs [dict create slow $slow_libs fast $fast_libs]
foreach lib [concat [dict get $corner_libs $corner] $macro_libs] {
    read_liberty $lib
}
if {[info exists partition_master]} {
    read_liberty $partition_views/${partition_master}_[dict get {slow SS fast FF} $corner].lib
}

# LAYOUT
# A routed layout reads its extraction. Before routing the changed nets
# are estimated from the placement, and the report says so.
read_db $::env(STAGE_IN)
if {[info exists ::env(STAGE_SPEF)] && $::env(STAGE_SPEF) ne ""} {
    read_spef $::env(STAGE_SPEF)
    puts "path_report: parasitics extracted ($::env(STAGE_SPEF))"
} else {
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
    puts "path_report: parasitics estimated from the placement"
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
if {[info exists ::env(TIMER_SETTINGS)]} {
    source $::env(TIMER_SETTINGS)
}
set_propagated_clock [all_clocks]

# PATHS THROUGH THE NETS
set through [get_nets $::env(THROUGH)]
if {[llength $through] == 0} {
    error "path_report: no net of $::env(THROUGH)"
}
report_checks -path_delay max -through $through -fields {slew cap fanout} -digits 1 > $::env(REPORT)_setup.rpt
report_checks -path_delay min -through $through -fields {slew cap fanout} -digits 1 > $::env(REPORT)_hold.rpt
foreach kind {setup hold} {
    set text [exec cat $::env(REPORT)_$kind.rpt]
    if {![regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack verdict]} {
        error "path_report: no path through $::env(THROUGH) in the $kind report"
    }
    puts "path_report: $kind slack $slack ps ($verdict)"
}
