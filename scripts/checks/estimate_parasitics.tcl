source $::env(FLOW_DIR)/open.tcl

# Clock nets are left out of the estimate while clocks are ideal.
set_propagated_clock [all_clocks]
estimate_parasitics -placement -spef_file $::env(SPEF)

if {![file exists $::env(SPEF)] || [file size $::env(SPEF)] == 0} {
    error "estimate_parasitics: no parasitics written to $::env(SPEF)"
}
puts "estimate_parasitics: [file size $::env(SPEF)] bytes in $::env(SPEF)"
