source $::env(FLOW_DIR)/open.tcl
set_dont_use $dont_use_cells

# REGIONS OF THE LEVEL
set layout $level
if {[info exists ::env(LAYOUT)]} {
    set layout $::env(LAYOUT)
}
set regions_script $::env(FLOW_DIR)/global_place_$layout.tcl
if {[file exists $regions_script]} {
    source $regions_script
}

# GLOBAL PLACEMENT
# Timing-driven, on estimated wires and ideal clocks. The scan inputs are
# still open here, so their flops are placed by function alone.
global_placement -timing_driven -density $place_density
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

# REGIONS OFF
# The legalizer keeps every other cell out of a region, and the repair and
# clock buffers of later stages join none. The regions only guide this
# placement, so they are removed before the first legalization.
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

source $::env(FLOW_DIR)/save.tcl
