source $::env(FLOW_DIR)/open.tcl
set_dont_use $dont_use_cells

# GLOBAL PLACEMENT
# Timing-driven, on estimated wires and ideal clocks. The scan inputs are
# still open here, so their flops are placed by function alone.
global_placement -timing_driven -density $place_density
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

source $::env(FLOW_DIR)/save.tcl
