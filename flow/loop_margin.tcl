# LOOP MARGIN
# The rounding revision puts spares on the carries of the update loops
# without moving a cell, so the base must leave those loops the time that
# the spares take. Setup repair therefore sees a larger uncertainty at the
# clock pins of the registers that loop_registers matches (a regular
# expression). Timing reports, views and sign-off see the constraints alone.
proc repair_setup_with_loop_margin {margin args} {
    global loop_registers loop_setup_uncertainty
    set pins {}
    if {[info exists loop_registers]} {
        foreach pin [all_registers -clock_pins] {
            if {[regexp $loop_registers [get_full_name $pin]]} {
                lappend pins $pin
            }
        }
        if {$pins eq {}} {
            error "loop_margin: no register clock pin matches $loop_registers"
        }
        set_clock_uncertainty -setup $loop_setup_uncertainty $pins
        puts "loop_margin: setup uncertainty $loop_setup_uncertainty ps at [llength $pins] loop register clock pins"
    }
    repair_timing -setup -setup_margin $margin {*}$args
    if {$pins ne {}} {
        unset_clock_uncertainty -setup $pins
    }
}
