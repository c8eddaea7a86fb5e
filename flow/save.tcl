write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
write_verilog -remove_cells [list $tap_master] $::env(STAGE_OUT).v
