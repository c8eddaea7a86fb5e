set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
source $::env(KIT_SETTINGS)
set_thread_count $::env(THREADS)

# LIBRARIES
# The kit's first file sets ps and fF; the RAM's and the partition's views come last.
foreach lib [concat $slow_libs $macro_libs $::env(SYNTH_VIEWS)] {
    read_liberty $lib
}
set_dont_use $dont_use_cells
set_tie_cells -high $tie_high -low $tie_low
read_lef [concat $tech_lef $cell_lefs $macro_lefs]

# SOURCES
set options {}
foreach box $::env(SYNTH_BLACKBOXES) {
    lappend options -blackbox $box
}
read_rtl -top $top {*}$options {*}$::env(SYNTH_FILES)

# REGISTERS
# Registers pair by name and keep their polarity, so the scan swap, the
# equivalence check and the sign-off's register comparison all find them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SYNTH_SDC)

# An always-enabled gate would otherwise be dropped; every kit clock gate stays.
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
    set_dont_touch $gates
}

# BUILD
synthesize -stages $out/stages
write_netlist $out/$top.v
write_register_record $out/registers.tsv

# REPORTS
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
report_self_check > $out/self_check.txt

