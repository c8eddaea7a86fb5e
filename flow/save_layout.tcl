source $::env(KIT_SETTINGS)
source $::env(LEVEL_SETTINGS)

# LIBRARIES
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $partition_lefs] {
    read_lef $lef
}
foreach lib [concat $slow_libs $macro_libs $partition_libs] {
    read_liberty $lib
}

# LAYOUT
# A layout that another session wrote as DEF, kept as the stage's database.
read_def $::env(STAGE_IN)
set block [ord::get_db_block]
source $::env(FLOW_DIR)/save.tcl
