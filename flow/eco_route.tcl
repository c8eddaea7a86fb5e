source $::env(KIT_SETTINGS)
source $::env(LEVEL_SETTINGS)

# LIBRARIES
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $partition_lefs] {
    read_lef $lef
}

# SCRATCH LAYOUT
# Every net but the changed ones comes as special wiring, which the router
# takes as fixed metal. It then routes the changed nets alone and makes
# way with none of the other wires. A branch net's new pins come on
# scratch nets, each to a port drawn over the net's held wiring.
read_def $::env(STAGE_IN)
set bottom_layer [lindex $::env(ROUTE_LAYERS) 0]
set top_layer [lindex $::env(ROUTE_LAYERS) end]
set changed 0
set scratch 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
        continue
    } elseif {[regexp {__branch[0-9]+$} [$net getName]]} {
        incr scratch
    } else {
        incr changed
    }
}
puts "eco_route: $changed changed nets and $scratch scratch nets of branches to route on $bottom_layer to $top_layer"

# ROUTE
set_routing_layers -signal $bottom_layer-$top_layer -clock $bottom_layer-$top_layer
global_route -guide_file $::env(STAGE_OUT).guide
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $::env(STAGE_OUT)_drc.rpt -droute_end_iter 64 -verbose 1
write_def $::env(STAGE_OUT).def
