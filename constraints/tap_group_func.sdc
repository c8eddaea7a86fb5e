set_units -time ps -capacitance fF
# The speed grade's period and budgets.
source constraints/grades.tcl

# CLOCK
create_clock -name clk -period [grade_value clk_period] [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
# Clock edges are held to a quarter of the cells' characterized slew range,
# so the tree's stage delays and their 5% derate stay where they were budgeted.
set_max_transition -clock_path 80 [all_clocks]

# MODE
# Functional mode: scan shift is off and the clock gates follow their enables.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The map RAM has only a typical view, so it carries 10% either way at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# PORT DRIVE AND LOAD
# The partition's timing views are written without the drivers, which would
# otherwise be counted into every arc of the view.
if {![info exists ::block_views]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# BOUNDARY BUDGETS
# Every input is registered at the boundary and every output comes from a
# register. The top's side crosses the channel from the spine, so it gets
# 60% of the period (600 ps of 1000 at the standard grade, 545 of 909 at the
# fast one), and the partition keeps 40% for pin-to-flop wires.
# The input minima are the earliest arrivals that the top's launch registers
# give at the fast corner, less 22 ps for the top's clock derate that
# common-path credit does not return, timer differences and layout changes
# between builds. The outputs keep 0 where the top's capturing registers
# need their data held only until before the reference's clock.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set top_side [grade_value partition_outside]

set pixel_inputs [get_ports {tap_valid tap_diff[*] tap_key[*]}]
set_input_delay {*}$outside -max $top_side $pixel_inputs
# Launched by the nme_binkey registers under the placement, the nearest of the top's launch points.
set_input_delay {*}$outside -min $partition_min_tap $pixel_inputs

set flag_outputs [get_ports {flag_tap[*]}]
set_output_delay {*}$outside -max $top_side $flag_outputs
# The flag return from the placement nearest the collector is short, so the
# collector needs the flags held a little past the reference's clock.
set_output_delay {*}$outside -min $partition_min_flag $flag_outputs

set map_inputs [get_ports {map_req_*}]
set_input_delay {*}$outside -max $top_side $map_inputs
# Launched by the registers of nme_map_bridge in the middle of the strip.
set_input_delay {*}$outside -min $partition_min_map_req $map_inputs

set map_outputs [get_ports {map_rsp_* map_busy}]
set_output_delay {*}$outside -max $top_side $map_outputs
set_output_delay {*}$outside -min 0 $map_outputs

set config_inputs [get_ports {cfg_*}]
set_input_delay {*}$outside -max $top_side $config_inputs
# Launched by the cfg_clk registers of nme_axil and the load strobe of
# nme_map_bridge, both in the middle of the strip.
set_input_delay {*}$outside -min $partition_min_cfg $config_inputs

set reset_input [get_ports rst_n]
set_input_delay {*}$outside -max $top_side $reset_input
# Launched by the second stage of the top's reset synchronizer, through its test bypass mux.
set_input_delay {*}$outside -min $partition_min_rst $reset_input

# The chains carry nothing in this mode, but their first and last flops are
# ordinary clk registers, so the ports keep the same budget. The scan inputs
# come straight from the top's scan_in ports, whose own minimum is 0, so
# they keep 0.
set scan_inputs [get_ports {scan_in[*]}]
set_input_delay {*}$outside -max $top_side $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs

set scan_outputs [get_ports {scan_out[*]}]
set_output_delay {*}$outside -max $top_side $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
