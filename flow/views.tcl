source $::env(KIT_SETTINGS)
source $::env(LEVEL_SETTINGS)
set level $::env(LEVEL)
set corner $::env(CORNER)
set views $::env(VIEWS)

# LIBRARIES OF ONE CORNER
# One corner a session, or every view would take the slow clock-to-output.
# The top reads the partition's views of the same corner.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $partition_lefs] {
    read_lef $lef
}
foreach lib [concat [dict get [dict create SS $slow_libs TT $typical_libs FF $fast_libs] $corner] $macro_libs] {
    read_liberty $lib
}
if {[info exists partition_master]} {
    read_liberty $partition_views/${partition_master}_$corner.lib
}
read_db $::env(STAGE_IN)

set ::block_views 1
set ::clock_tree_built 1
read_sdc $::env(SDC)

# TIMER SETTINGS
# The tool layer's settings that make the timer read paths as sign-off does.
if {[info exists ::env(TIMER_SETTINGS)]} {
    source $::env(TIMER_SETTINGS)
}
set_propagated_clock [all_clocks]
source $rc_script
read_spef [file rootname $::env(STAGE_IN)].spef

# VIEWS
write_timing_model -library_name ${level}_$corner $views/${level}_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/$level.lef
}

# REGISTER LATENCY
# The top balances its own registers against the partition's, so it needs
# their mean late arrival behind the clock pin, which the timing view does
# not give.
set arrivals {}
foreach pin [all_registers -clock_pins -edge_triggered] {
    set cell [get_property [get_property $pin instance] liberty_cell]
    if {[get_property $cell is_clock_gate] || [get_property $cell is_macro] || [get_property $cell is_memory]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {[string match -nocase *inf* $arrival]} continue   ;# spare flops, clock pin tied
    lappend arrivals $arrival
}
if {![llength $arrivals]} {
    error "views: no register clock pins"
}
set latency [open $views/${level}_$corner.latency w]
puts $latency [format "%.1f" [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
close $latency
