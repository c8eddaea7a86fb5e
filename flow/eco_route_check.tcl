source $::env(KIT_SETTINGS)
source $::env(LEVEL_SETTINGS)
source $::env(WIRING_CHECK)

# LIBRARIES
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $partition_lefs] {
    read_lef $lef
}

# SPLICED LAYOUT
# Every net is regular wiring again, so the check sees the changed nets
# against the held ones as the sign-off will.
read_def $::env(STAGE_IN)
drt::check_drc -output_file $::env(STAGE_OUT)_drc.rpt

set faults [wiring_faults]
if {$faults > 0} {
    error "eco_route_check: $faults opens or unrouted pins in the spliced layout"
}
