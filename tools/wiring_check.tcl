# Opens, dead ends and unrouted pins, by the layout tool's own checks.
# check_wiring reads regular wiring only, so in the ECO route's scratch
# session, where every held net is special wiring, it sees the changed
# nets alone.
proc wiring_faults {} {
    set faults [check_wiring -verbose]
    if {![design_is_routed -verbose]} {
        incr faults
    }
    return $faults
}
