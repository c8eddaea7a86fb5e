source $::env(FLOW_DIR)/open.tcl

# EDITS OF THE SPARE PATCH
# Only connections change: spares leave their tie nets for the patch's nets,
# loads move to the new carries, and the replaced logic stays where it is.
set touched_nets {}
set used_spares {}

proc note_net {net} {
    if {[lsearch -exact $::touched_nets [$net getName]] < 0} {
        lappend ::touched_nets [$net getName]
    }
}

proc net_named {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
    }
    return $net
}

# A net that only gains pins keeps its wiring and gets a branch to each new
# pin. A net that loses a pin, and every new net, is routed again.
set lost_nets {}
set new_pins [dict create]
proc attach {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        note_net $old
        if {[lsearch -exact $::lost_nets [$old getName]] < 0} {
            lappend ::lost_nets [$old getName]
        }
        $iterm disconnect
    }
    $iterm connect $net
    note_net $net
    dict lappend ::new_pins [$net getName] "[[$iterm getInst] getName] [[$iterm getMTerm] getName]"
}

proc use_spare {spare cell pins output} {
    set inst [$::block findInst $spare]
    if {$inst eq "NULL" || ![string match ${::spare_prefix}* $spare]} {
        error "eco_spares: no spare $spare for $cell"
    }
    if {[lsearch -exact $::used_spares $spare] >= 0} {
        error "eco_spares: spare $spare is taken twice"
    }
    lappend ::used_spares $spare
    $inst setDoNotTouch 0
    foreach {pin net_name} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "eco_spares: $spare has no pin $pin for $cell"
        }
        attach $iterm [net_named $net_name]
    }
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend outputs $iterm
        }
    }
    if {[llength $outputs] != 1} {
        error "eco_spares: $spare has [llength $outputs] outputs"
    }
    attach [lindex $outputs 0] [net_named $output]
    $inst setDoNotTouch 1
}

proc move_load {instance pin old new} {
    set inst [$::block findInst $instance]
    if {$inst eq "NULL"} {
        error "eco_spares: no cell $instance"
    }
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL" || [$iterm getNet] ne [$::block findNet $old]} {
        error "eco_spares: pin $instance/$pin is not on net $old"
    }
    attach $iterm [net_named $new]
}

# A replaced cell keeps its place and its inputs. Its output must be read by
# nothing but other replaced cells once the loads have moved.
set retired {}
proc retire_cell {name} {
    if {[$::block findInst $name] eq "NULL"} {
        error "eco_spares: no cell $name to leave in place"
    }
    lappend ::retired $name
}

if {[info exists ::env(ECO_ROUTE)] && $::env(ECO_ROUTE) eq "incremental"} {
    global_route -start_incremental
}
source $::env(PATCH)

foreach name $retired {
    foreach iterm [[$block findInst $name] getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isOutputSignal]} continue
            if {[lsearch -exact $retired [[$load getInst] getName]] < 0} {
                error "eco_spares: replaced cell $name still drives [[$load getInst] getName]"
            }
        }
    }
}
puts "eco_spares: [llength $used_spares] spares taken, [llength $retired] replaced cells left in place, [llength $touched_nets] nets to route"

# NETS TO ROUTE
# A net that lost a pin, or has no wiring yet, is routed again in full. A
# routed net that only gained pins keeps its wiring, and its new pins are
# listed for branches. All other wiring, every cell and the fill stay as
# they are.
set held_branches [expr {![info exists ::env(ECO_ROUTE)] || $::env(ECO_ROUTE) eq "held"}]

# Branches are kept for nets whose wiring reaches above the route's layers
# (M5 and up), so that those masks stay. A net wired on M4 and below is
# routed again in full, which changes no mask that a branch would keep.
set upper_nets {}
if {$held_branches} {
    set base_def [open [file rootname $::env(STAGE_IN)].def]
    set in_nets 0
    set name ""
    while {[gets $base_def line] >= 0} {
        if {[string match "NETS *" $line]} {
            set in_nets 1
            continue
        }
        if {!$in_nets} continue
        if {[string match "END NETS*" $line]} break
        if {[regexp {^\s*- (\S+)} $line -> name]} {
            set name [string map {\\ {}} $name]
        }
        if {$name ne "" && [regexp {\m(M[5-9]|VIA[4-8][5-9]\w*)\M} $line]} {
            dict set upper_nets $name 1
        }
    }
    close $base_def
}
set list_file [open $::env(STAGE_OUT)_nets.txt w]
set branch_file [open $::env(STAGE_OUT)_branches.txt w]
set branched 0
foreach name [lsort $touched_nets] {
    set net [$block findNet $name]
    set wire [$net getWire]
    set plain [string map {\\ {}} $name]
    if {$held_branches && $wire ne "NULL" && [lsearch -exact $lost_nets $name] < 0 && [dict exists $upper_nets $plain]} {
        puts $branch_file "$name [join [dict get $new_pins $name] { }]"
        incr branched
        continue
    }
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    puts $list_file $name
}
close $list_file
close $branch_file
puts "eco_spares: [expr {[llength $touched_nets] - $branched}] nets to route in full, $branched routed nets to branch"

if {[info exists ::env(ECO_ROUTE)] && $::env(ECO_ROUTE) eq "incremental"} {
    global_route -end_incremental
    detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
        -output_drc $::env(STAGE_OUT)_drc.rpt -droute_end_iter 64 -verbose 1
}

source $::env(FLOW_DIR)/save.tcl
