source $::env(FLOW_DIR)/open_corners.tcl
source $::env(FLOW_DIR)/loop_margin.tcl
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
# The stage fails on any overflow, so detailed routing never starts on a
# congested placement. The congestion report shows where it stands.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -congestion_report_file $::env(STAGE_OUT)_congestion.rpt -congestion_iterations 50

# REPAIR ON ROUTED ESTIMATES
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

global_route -start_incremental
source $::env(REPAIR_DESIGN_SETTINGS)
repair_design
repair_setup_with_loop_margin $setup_margin
detailed_placement
global_route -end_incremental -congestion_report_file $::env(STAGE_OUT)_congestion.rpt
check_placement

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

source $::env(FLOW_DIR)/save.tcl
