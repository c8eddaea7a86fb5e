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

proc attach {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        note_net $old
        $iterm disconnect
    }
    $iterm connect $net
    note_net $net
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
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $old} {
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
# Every net that gained or lost a pin loses its wiring. All other wiring,
# every cell and the fill stay as they are.
set list_file [open $::env(STAGE_OUT)_nets.txt w]
foreach name [lsort $touched_nets] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    puts $list_file $name
}
close $list_file

if {[info exists ::env(ECO_ROUTE)] && $::env(ECO_ROUTE) eq "incremental"} {
    global_route -end_incremental
    detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
        -output_drc $::env(STAGE_OUT)_drc.rpt -droute_end_iter 64 -verbose 1
}

source $::env(FLOW_DIR)/save.tcl
