source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/loop_margin.tcl
set_dont_use $dont_use_cells

# DESIGN RULES
estimate_parasitics -placement
source $::env(REPAIR_DESIGN_SETTINGS)
repair_design
detailed_placement

# SETUP
# Ideal clocks at the slow corner, with uncertainty and derates. Hold waits
# for the clock tree. The level's scope and margin are in its settings.
estimate_parasitics -placement
repair_setup_with_loop_margin $place_setup_margin {*}[dict get $setup_repair_scopes $place_repair_scope]
detailed_placement
optimize_mirroring
check_placement

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

source $::env(FLOW_DIR)/save.tcl
