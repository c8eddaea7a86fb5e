source $::env(FLOW_DIR)/open_corners.tcl
set_propagated_clock [all_clocks]

# The budgets are written against the register that the constraints pick,
# so the SDC no longer needs the sign-off helper that they source.
write_sdc $::env(MODE_SDC)

# GRADE
# Chip integration reads the grade from the file's first lines.
set clock_period [get_property [get_clocks clk] period]
if {$::env(MODE_NAME) eq "shift"} {
    set grade "scan shift at [format %.0f $clock_period] ps, the same at both speed grades"
} else {
    set grade "speed grade $::env(GRADE), clk period [format %.0f $clock_period] ps"
}
set handle [open $::env(MODE_SDC) r]
set written [read $handle]
close $handle
set handle [open $::env(MODE_SDC) w]
puts $handle "# $::env(LEVEL), mode $::env(MODE_NAME): $grade"
puts -nonewline $handle $written
close $handle
