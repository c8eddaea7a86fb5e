source $::env(KIT_SETTINGS)
set corner $::env(CORNER)
set out $::env(REPORT)
set clock_tree $::env(CLOCK_TREE)

# LIBRARIES
# The partition is read as its netlist, never as its timing view.
set corner_libs [dict create slow $slow_libs typical $typical_libs fast $fast_libs]
foreach lib [concat [dict get $corner_libs $corner] $macro_libs] {
    read_liberty $lib
}

# NETLISTS
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design $::env(TOP)

# PARASITICS
read_spef $::env(TOP_SPEF)
set partitions {}
foreach inst [get_cells *] {
    if {[get_property $inst ref_name] eq $::env(PARTITION)} {
        lappend partitions [get_full_name $inst]
    }
}
foreach inst $partitions {
    read_spef -path $inst $::env(PARTITION_SPEF)
}

# CONSTRAINTS
# Before the clock tree the data paths are timed on ideal clocks, as in the
# flow, and the clock arrivals below are those of the untreed clock nets.
if {$clock_tree} {
    set ::clock_tree_built 1
}

# The top's port budgets count from the mean clock arrival at the top's own
# registers, where its flow and sign-off see each partition as one block.
# The constraints' helper looks registers up by a plain all_registers, so a
# command of that name in its namespace keeps the partitions' registers out
# while the constraints are read. With them in, the reference moved to a
# partition register 16 ps later at the slow corner (run record "Flat timing
# against the top's sign-off").
proc top_registers {partitions args} {
    lmap pin [all_registers {*}$args] {
        if {[lindex [split [get_full_name $pin] /] 0] in $partitions} continue
        set pin
    }
}
namespace eval ::clock_arrival {}
interp alias {} ::clock_arrival::all_registers {} top_registers $partitions
read_sdc $::env(SDC)
if {[info commands ::clock_arrival::all_registers] ne ""} {
    rename ::clock_arrival::all_registers {}
}

# TIMER SETTINGS
# The tool layer's settings that make the timer read paths as sign-off does.
if {[info exists ::env(TIMER_SETTINGS)]} {
    source $::env(TIMER_SETTINGS)
}
if {$clock_tree} {
    set_propagated_clock [all_clocks]
}

# PORT BUDGET REFERENCES
# Read back from the constraints as the timer holds them.
write_sdc $out.sdc
set references [open $out.references.tsv w]
puts $references "clock\tpin\tlevel\tlate_ps\tearly_ps"
set sdc [open $out.sdc]
foreach line [split [read $sdc] \n] {
    if {![regexp {^set_(?:input|output)_delay .*-clock \[get_clocks \{?([^\]\}]+)\}?\].*-reference_pin \[get_pins (?:\{([^\}]+)\}|([^\]\s]+))\]} $line -> clock braced plain]} continue
    set name [expr {$braced ne "" ? $braced : $plain}]
    if {[info exists seen($clock,$name)]} continue
    set seen($clock,$name) 1
    set level [lindex [split $name /] 0]
    if {$level ni $partitions} {
        set level top
    }
    set pin [get_pins $name]
    puts $references [join [list $clock $name $level [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]] \t]
}
close $sdc
close $references

set report [open $out.txt w]
puts $report "corner $corner"
puts $report "mode $::env(MODE)"
puts $report "parasitics $::env(PARASITICS)"
puts $report "clocks [expr {$clock_tree ? {propagated} : {ideal}}]"
puts $report "partitions [llength $partitions]"

# ANNOTATION
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "flat_timing: unreadable annotation report"
}
puts $report "unannotated_drivers $unannotated"
report_parasitic_annotation -report_unannotated > $out.unannotated.txt

# SLACK
puts $report "setup_wns_ps [sta::worst_slack -max]"
puts $report "setup_tns_ps [sta::total_negative_slack -max]"
puts $report "hold_wns_ps [sta::worst_slack -min]"
puts $report "hold_tns_ps [sta::total_negative_slack -min]"
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $out.setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $out.hold.txt

# CLOCK ARRIVALS AND SLEW
# The slew is read at every leaf pin that a clock reaches (tree buffers,
# clock gates, the test mux and the sinks) and at every Liberty clock pin.
# Sinks are the clock pins of every register and RAM, with their clock and
# their late and early rising arrival, derates included. RAM write clocks
# have no timing check, so they are found by cell.
set_propagated_clock [all_clocks]
proc finite {values} {
    expr {[llength [lsearch -all -not -regexp $values {^-?[0-9.eE+-]+$}]] == 0 && [llength $values] > 0}
}
set sinks [open $out.sinks.tsv w]
puts $sinks "pin\tclock\tlate_ps\tearly_ps"
set slews [open $out.slews.tsv w]
puts $slews "pin\tslew_ps"
set sink_count 0
set pin_count 0
set partition_registers [dict create]
foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin is_hierarchical]} continue
    set clocks [lmap clock [get_property $pin clocks] { get_property $clock name }]
    if {$clocks eq {} && ![get_property $pin is_clock]} continue
    set name [get_full_name $pin]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    puts $slews "$name\t$slew"
    incr pin_count

    if {![get_property $pin is_clock]} continue
    set cell [get_property [get_property $pin instance] liberty_cell]
    if {[get_property $cell is_clock_gate]} continue
    set macro [expr {[get_property $cell is_memory] || [get_property $cell is_macro]}]
    if {![get_property $pin is_register_clock] && !($macro && [get_property $pin direction] eq "input")} continue

    # A spare flop's clock pin is tied low, so no clock reaches it. It is no
    # sink of the tree and no candidate for a partition's reference.
    if {![finite [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]]} continue
    puts $sinks "$name\t[join $clocks ,]\t[get_property $pin arrival_max_rise]\t[get_property $pin arrival_min_rise]"
    incr sink_count

    set slash [string first / $name]
    if {!$macro && $slash > 0 && [string range $name 0 $slash-1] in $partitions} {
        dict lappend partition_registers [string range $name 0 $slash-1] \
            [list $name [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
    }
}
close $sinks
close $slews
puts $report "clock_sinks $sink_count"
puts $report "clock_pins $pin_count"

report_clock_skew -setup -digits 1 > $out.skew.txt

# PARTITION PORTS
# Arrivals at every partition input and the top's hold requirement at every
# partition output, counted from the register that the partition's own port
# budgets count from: the one nearest the mean of its registers' early and
# late clock arrivals. The window is the early-late spread of the top's clock
# path to the partition pin less the common-path credit of the worst hold
# path, which the partition's own constraints cannot see.
proc path_fields {delay pin} {
    sta::redirect_string_begin
    report_checks -path_delay $delay -through $pin -format json
    set text [sta::redirect_string_end]
    set fields [dict create]
    foreach key {startpoint endpoint source_clock target_clock} {
        if {[regexp "\"$key\": \"(\[^\"\]*)\"" $text -> value]} {
            dict set fields $key $value
        }
    }
    foreach key {crpr margin slack} {
        if {[regexp "\"$key\": (\[-+0-9.eE\]+)" $text -> value]} {
            dict set fields $key [format %.1f [expr {$value * 1e12}]]
        }
    }
    return $fields
}
set ports [open $out.ports.tsv w]
puts $ports [join {instance port direction reference early_ps late_ps window_ps hold_slack_ps setup_slack_ps \
    start end start_clock end_clock hold_time_ps} \t]
set port_count 0
foreach inst $partitions {
    if {![dict exists $partition_registers $inst]} {
        error "flat_timing: no registers found in $inst"
    }
    set registers [dict get $partition_registers $inst]
    set mean [expr {[tcl::mathop::+ {*}[lmap register $registers { expr {([lindex $register 1] + [lindex $register 2]) / 2.0} }]] / [llength $registers]}]
    set reference [lindex [lsort -real -index 0 [lmap register $registers {
        list [expr {abs(([lindex $register 1] + [lindex $register 2]) / 2.0 - $mean)}] {*}$register
    }]] 0]
    lassign $reference -> reference_pin reference_early reference_late
    set clock_pin [get_pins $inst/clk]
    set spread [expr {[get_property $clock_pin arrival_max_rise] - [get_property $clock_pin arrival_min_rise]}]

    foreach pin [get_pins $inst/*] {
        set port [string range [get_full_name $pin] [string length $inst/] end]
        if {$port eq "clk"} continue
        set direction [get_property $pin direction]
        set early [list [get_property $pin arrival_min_rise] [get_property $pin arrival_min_fall]]
        set late [list [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]]
        set slack [list [get_property $pin slack_min_rise] [get_property $pin slack_min_fall]]
        if {![finite $early] || ![finite $late]} {
            puts $ports [join [list $inst $port $direction untimed] \t]
            continue
        }
        set hold [path_fields min $pin]
        set setup [path_fields max $pin]
        if {![dict exists $hold slack] || ![dict exists $setup slack]} {
            error "flat_timing: no path through $inst/$port"
        }
        if {$direction eq "input"} {
            # Earliest and latest arrival against the reference's early and late clock.
            set early_ps [expr {[tcl::mathfunc::min {*}$early] - $reference_early}]
            set late_ps [expr {[tcl::mathfunc::max {*}$late] - $reference_late}]
        } else {
            # Earliest time at which the top lets the output change, and the
            # latest arrival, both against the reference's late clock.
            set required {}
            foreach arrival $early value $slack {
                if {[finite [list $value]]} {
                    lappend required [expr {$arrival - $value}]
                }
            }
            if {![llength $required]} {
                error "flat_timing: no hold requirement at $inst/$port"
            }
            set early_ps [expr {[tcl::mathfunc::max {*}$required] - $reference_late}]
            set late_ps [expr {[tcl::mathfunc::max {*}$late] - $reference_late}]
        }
        set window [expr {$spread - abs([dict get $hold crpr])}]
        puts $ports [join [list $inst $port $direction $reference_pin [format %.1f $early_ps] [format %.1f $late_ps] \
            [format %.1f $window] [dict get $hold slack] [dict get $setup slack] [dict get $hold startpoint] \
            [dict get $hold endpoint] [dict get $hold source_clock] [dict get $hold target_clock] \
            [expr {[dict exists $hold margin] ? 0.0 - [dict get $hold margin] : ""}]] \t]
        incr port_count
    }
}
close $ports
puts $report "partition_ports $port_count"
puts $report "end"
close $report
