source $::env(KIT_SETTINGS)
set level $::env(LEVEL)
set corner $::env(CORNER)
set out $::env(REPORT)

# LAYOUT AND LIBRARIES OF ONE CORNER
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $::env(VIEW_LEFS)] {
    read_lef $lef
}
set corner_libs [dict create slow $slow_libs fast $fast_libs]
foreach lib [concat [dict get $corner_libs $corner] $macro_libs $::env(VIEW_LIBS)] {
    read_liberty $lib
}
read_def $::env(DEF)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# HOLD BUFFERS TO THEIR ENDPOINTS
# The repair names its buffers holdN. Each chain is followed through further
# buffers and inverters, and through at most one gate, to the register,
# macro or port pins that it delays.
set block [ord::get_db_block]
proc is_hold {inst} {
    regexp {^hold[0-9]+$} [$inst getName]
}
proc endpoints_of {iterm depth {gates 0}} {
    set found {}
    set net [$iterm getNet]
    if {$net eq "NULL" || $depth > 8} {
        return $found
    }
    foreach bterm [$net getBTerms] {
        lappend found [string map {\\ {}} [$bterm getName]]
    }
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential]} {
            lappend found [string map {\\ {}} "[$inst getName]/[[$load getMTerm] getName]"]
            continue
        }
        set gate [expr {![regexp {^(BUF|INV|HB)} [$master getName]]}]
        if {$gate && $gates} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} {
                lappend found {*}[endpoints_of $output [expr {$depth + 1}] [expr {$gates + $gate}]]
            }
        }
    }
    return $found
}
set buffered [dict create]
set buffer_count 0
set buffer_report [open [file rootname $out].buffers.tsv w]
foreach inst [$block getInsts] {
    if {![is_hold $inst]} continue
    incr buffer_count
    set reached [lsort -unique [endpoints_of [$inst findITerm Y] 0]]
    foreach endpoint $reached {
        dict lappend buffered $endpoint [$inst getName]
    }
    puts $buffer_report "[$inst getName]\t[join $reached ,]"
}
close $buffer_report

# WORST ENDPOINTS
set worst {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend worst [get_full_name [get_property $path_end endpoint]]
}

# CLASS OF EACH ENDPOINT
proc clock_arrival {pin side} {
    set value [get_property $pin arrival_${side}_rise]
    if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
        return ""
    }
    return $value
}
proc find_pin {name} {
    set slash [string last / $name]
    if {$slash < 0} {
        return [get_ports -quiet $name]
    }
    set cell [get_cells -quiet [string map {[ \\[ ] \\]} [string range $name 0 $slash-1]]]
    set term [string range $name $slash+1 end]
    foreach pin [get_pins -quiet -of_objects $cell] {
        if {[get_name $pin] eq $term} {
            return $pin
        }
    }
    return {}
}
proc macro_of {cell} {
    set master [[sta::sta_to_db_inst $cell] getMaster]
    expr {[$master isBlock] ? [$master getName] : ""}
}
set report [open $out w]
puts $report [join {level mode corner endpoint class start buffers buffer_delay_ps slack_ps launch_clock_ps capture_clock_ps worst start_arrival_ps data_arrival_ps required_ps} \t]
set endpoints [lsort -unique [concat [dict keys $buffered] $worst]]
foreach name $endpoints {
    set pins [find_pin $name]
    set buffers [expr {[dict exists $buffered $name] ? [llength [dict get $buffered $name]] : 0}]
    if {[catch {find_timing_paths -path_delay min -to $pins -group_path_count 1 -endpoint_path_count 1} path_ends]} {
        set path_ends {}
    }
    if {![llength $path_ends]} {
        puts $report [join [list $level $::env(MODE) $corner $name untimed {} $buffers 0 {} {} {} 0 {} {} {}] \t]
        continue
    }
    set path_end [lindex $path_ends 0]
    set start [get_property $path_end startpoint]
    set start_name [get_full_name $start]
    set slack [get_property $path_end slack]

    # Delay of the hold buffers on the path itself. The first point's arrival
    # is the launch clock, or for a port the clock at its budget's reference.
    set buffer_delay 0.0
    set previous ""
    set points [get_property $path_end points]
    set start_arrival [get_property [lindex $points 0] arrival]
    set data_arrival [get_property [lindex $points end] arrival]
    set required [expr {$data_arrival - $slack}]
    foreach point $points {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne "" && [regexp {^hold[0-9]+/Y$} [get_full_name $pin]]} {
            set buffer_delay [expr {$buffer_delay + $arrival - $previous}]
        }
        set previous $arrival
    }

    set end_pin [lindex $pins 0]
    set end_is_port [expr {[string first / $name] < 0}]
    set start_is_port [get_property $start is_port]
    set end_macro ""
    set launch ""
    set capture ""
    if {!$end_is_port} {
        set end_macro [macro_of [get_cells -of_objects $end_pin]]
        foreach clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $end_pin] -filter "is_clock == 1"] {
            set capture [clock_arrival $clock_pin max]
        }
    }
    set start_macro ""
    if {!$start_is_port} {
        set start_macro [macro_of [get_cells -of_objects $start]]
        foreach clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $start] -filter "is_clock == 1"] {
            set launch [clock_arrival $clock_pin min]
        }
    }
    set end_pin_name [lindex [split $name /] end]
    if {$end_pin_name eq "SI"} {
        set class scan_shift
    } elseif {$start_is_port} {
        set class port_input
    } elseif {$end_is_port} {
        set class port_output
    } elseif {$ram_master in [list $end_macro $start_macro]} {
        set class ram_pin
    } elseif {$end_macro ne "" || $start_macro ne ""} {
        set class partition_pin
    } else {
        set class register_pair
    }
    set is_worst [expr {$name in $worst}]
    puts $report [join [list $level $::env(MODE) $corner $name $class $start_name $buffers \
        [format %.1f $buffer_delay] [format %.1f $slack] $launch $capture $is_worst \
        [format %.1f $start_arrival] [format %.1f $data_arrival] [format %.1f $required]] \t]
}
close $report
puts "hold_causes: $buffer_count hold buffers, [dict size $buffered] buffered endpoints, [llength $endpoints] endpoints reported"
