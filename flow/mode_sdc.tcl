source $::env(FLOW_DIR)/open_corners.tcl
set_propagated_clock [all_clocks]

# The budgets are written against the register that the constraints pick,
# so the SDC no longer needs the sign-off helper that they source.
write_sdc $::env(MODE_SDC)
