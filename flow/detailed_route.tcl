source $::env(FLOW_DIR)/open_corners.tcl
set_propagated_clock [all_clocks]

# FILL
# Fill and decap go in before the wires, because decap cells placed after
# routing can break spacing to them.
filler_placement $fill_cells
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_placement

# DETAILED ROUTE
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -output_drc $::env(STAGE_OUT)_drc.rpt -droute_end_iter 64 -verbose 1

source $::env(FLOW_DIR)/save.tcl
