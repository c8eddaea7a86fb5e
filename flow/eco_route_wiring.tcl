source $::env(KIT_SETTINGS)
source $::env(LEVEL_SETTINGS)
source $::env(WIRING_CHECK)

# LIBRARIES
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $partition_lefs] {
    read_lef $lef
}

# OPENS
# The route's scratch layout, less the wire drawn over the ports again.
# Only the changed and scratch nets have regular wiring here, so every
# fault is theirs.
read_def $::env(STAGE_IN)
set faults [wiring_faults]
if {$faults > 0} {
    error "eco_route: $faults opens or unrouted pins on the changed and scratch nets"
}
