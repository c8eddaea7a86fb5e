# INPUTS OF THE SIGN-OFF POWER RUN
# The libraries, database, parasitics and activity are those that the
# sign-off's power script names, read from its own settings lines.
namespace eval ::so {}
set signoff_power [file join $::env(SIGNOFF_RUN) power]
set script [open [file join $signoff_power power.tcl]]
foreach line [split [read $script] \n] {
    if {[regexp {^set ::so::(libs|odb|spef|annotate) } $line]} {
        eval $line
    }
}
close $script
foreach name {libs odb spef annotate} {
    if {![info exists ::so::$name]} {
        puts "FAIL power.tcl sets no ::so::$name"
        exit 1
    }
}

foreach lib $::so::libs { read_liberty $lib }
read_db $::so::odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::so::spef] 1]
read_spef $::so::spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source [file join $signoff_power ports.sdc]
source $::so::annotate

# CLOCK ONLY
# Every register pin but the clock keeps its duty and stops toggling, so a
# register's internal power is what its clock pin alone draws. The duty is
# kept because the clock pin's energy depends on the state of D and Q. It is
# taken from the annotation, since reading a pin's activity back after each
# change propagates the whole design's activity again.
set table [open $::env(CLOCK_PINS) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set registers 0
foreach inst [sta::network_leaf_instances] {
    set cell [get_property $inst ref_name]
    if {![regexp {^(DFF|SDF|ASYNC_DFF)} $cell]} continue
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL" || [get_property $pin lib_pin_name] eq "CLK"} continue
        set name [string map {\\ {} / .} [get_full_name $pin]]
        if {![info exists ::so::activity($name)]} {
            puts "FAIL no activity for $name"
            exit 1
        }
        sta::set_power_pin_activity $pin 0 [lindex $::so::activity($name) 1]
    }
    incr registers
}
foreach inst [sta::network_leaf_instances] {
    set cell [get_property $inst ref_name]
    if {![regexp {^(DFF|SDF|ASYNC_DFF)} $cell]} continue
    puts $table [join [list [string map {\\ {}} [get_full_name $inst]] $cell {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}
close $table
puts "REGISTERS $registers"
