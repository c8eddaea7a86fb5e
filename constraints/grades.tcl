# SPEED GRADES
# One layout of each level and revision signs off at two speed grades,
# sorted at test (specification, section "Speed grades"). The grade is set
# by the core clock alone: the configuration clock is half of it, and every
# boundary budget keeps its share of the period. Voltage, temperature,
# derates and uncertainty are the same at both grades, and scan shift stays
# at 100 MHz. GRADE names the grade, as a Tcl variable or in the
# environment; the layout is built at the fast grade.
#
# Times in ps:
#   clk_period         core clock
#   pixel_input        pixel ingress and cfg_phase, 45% of clk
#   candidate          cand_valid, cand_data and cand_ready, 40% of clk
#                      (also the top's scan ports in functional mode)
#   host               AXI4-Lite, 45% of the 2 x clk configuration period
#   partition_outside  the top's side of a path across the partition's
#                      edge, 60% of clk; the partition keeps 40%
set grade_table {
    standard {clk_period 1000 pixel_input 450 candidate 400 host 900 partition_outside 600}
    fast     {clk_period 909  pixel_input 409 candidate 364 host 818 partition_outside 545}
}

proc grade_name {} {
    if {[info exists ::GRADE]} {
        return $::GRADE
    }
    if {[info exists ::env(GRADE)]} {
        return $::env(GRADE)
    }
    error "constraints: GRADE is not set; it names a speed grade: [dict keys $::grade_table]"
}

# [grade_value KEY] is KEY's time in ps at the grade that GRADE names.
proc grade_value {key} {
    set grade [grade_name]
    if {![dict exists $::grade_table $grade]} {
        error "constraints: unknown speed grade '$grade'; the grades are [dict keys $::grade_table]"
    }
    return [dict get $::grade_table $grade $key]
}

# PARTITION HOLD MINIMA
# The earliest arrival that the top's launch registers give each class of
# the partition's inputs, and the time for which the top's capturing
# registers need the flags held, from flat timing at the fast corner less
# a margin (run records "Partition port budgets", "Speed grades:
# closure" and "Power recovery"). Hold does not move with the period, so they serve both grades
# and both modes. The flat timing check reads the minima and the margin
# here, and fails where an input class arrives inside their sum. The inputs'
# minima sit a further 5 ps lower, so that the next layout's arrivals have
# room over that sum (run record "IR drop at full rate").
set partition_hold_margin 22  ;# derate window, timer difference, layout change
set partition_min_tap -4
set partition_min_map_req 15
set partition_min_cfg 20
set partition_min_rst 25
set partition_min_flag -16
