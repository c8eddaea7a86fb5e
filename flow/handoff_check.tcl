source $::env(KIT_SETTINGS)
source $::env(LEVEL_SETTINGS)
set level $::env(LEVEL)
set folder $::env(HANDOFF_LEVEL)
set mode $::env(MODE)

# ABSTRACT
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
if {[info exists partition_master]} {
    read_lef $::env(HANDOFF_PARTITION)/$partition_master.lef
}
read_lef $folder/$level.lef
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
    error "$level.lef has no macro $level"
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set pins 0
foreach term [$master getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
        incr pins
    }
}
puts [format "readback %s.lef: %.3f x %.3f um, %d signal pins" $level \
    [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}] $pins]

# NETLIST AND PARASITICS
foreach lib [concat $slow_libs $macro_libs] {
    read_liberty $lib
}
if {[info exists partition_master]} {
    read_liberty $::env(HANDOFF_PARTITION)/${partition_master}_SS.lib
}
read_verilog $folder/$level.v
link_design $level
set ports [llength [get_ports *]]
puts "readback $level.v: [llength [get_cells *]] instances, $ports ports"
if {$ports != $pins} {
    error "$level.v has $ports ports and $level.lef $pins signal pins"
}
read_spef $folder/$level.spef
with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "no annotation report after reading $level.spef"
}
puts "readback $level.spef: $unannotated drivers without parasitics"

# CONSTRAINTS OF THE MODE
read_sdc $folder/${level}_$mode.sdc
set clocks [lmap clock [all_clocks] { format "%s %.0f ps" [get_name $clock] [get_property $clock period] }]
puts "readback ${level}_$mode.sdc: clocks [join $clocks {, }]"

# PORTS AT THE RAMS
# The RAM has a typical view only, so every arc of these ports is an estimate
# at the slow and fast corners.
proc ram_pins {pins} {
    global ram_master
    set found 0
    foreach pin $pins {
        if {![get_property $pin is_port] && [get_property [get_cells -of_objects $pin] ref_name] eq $ram_master} {
            incr found
        }
    }
    return $found
}

if {[string match func* $mode]} {
    set ram_ports {}
    foreach port [all_inputs -no_clocks] {
        if {[ram_pins [get_fanout -from $port -endpoints_only -flat]]} {
            lappend ram_ports [get_full_name $port]
        }
    }
    foreach port [all_outputs] {
        if {[ram_pins [get_fanin -to $port -startpoints_only -flat]]} {
            lappend ram_ports [get_full_name $port]
        }
    }
    puts "readback ports with arcs at a RAM: [expr {[llength $ram_ports] ? [join $ram_ports {, }] : {none}}]"
}

# TIMING VIEWS
# Read after the link, so the netlist's own module stays the top.
foreach corner {SS TT FF} {
    read_liberty $folder/${level}_$corner.lib
    set cell [get_lib_cells ${level}_$corner/$level]
    set arcs 0
    foreach arc_set [$cell timing_arc_sets] {
        incr arcs [llength [$arc_set timing_arcs]]
    }
    set lib_pins [llength [get_lib_pins ${level}_$corner/$level/*]]
    puts "readback ${level}_$corner.lib: $lib_pins pins, $arcs timing arcs"
    if {$lib_pins != $pins} {
        error "${level}_$corner.lib has $lib_pins pins and $level.lef $pins"
    }
}
