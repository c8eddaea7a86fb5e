set_units -time ps -capacitance fF
# The hold minima of the partition's ports, shared with the functional mode.
# Shift runs at 100 MHz at both speed grades.
source constraints/grades.tcl

# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
# Clock edges are held to a quarter of the cells' characterized slew range,
# so the tree's stage delays and their 5% derate stay where they were budgeted.
set_max_transition -clock_path 80 [all_clocks]

# MODE
# Scan shift: every flop loads its scan input and every clock gate is forced open.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The map RAM has only a typical view, so it carries 10% either way at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# SCAN CHAINS
# The same 60% share as in functional mode goes to the top.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# The scan inputs come straight from the top's scan_in ports, whose own
# minimum is 0, so they keep 0.
set scan_inputs [get_ports {scan_in[*]}]
set_input_delay {*}$outside -max 6000 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs

set scan_outputs [get_ports {scan_out[*]}]
set_output_delay {*}$outside -max 6000 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# FUNCTIONAL PORTS
# The flops load their scan inputs here, but the ports still reach the
# RAMs and the other flops' data pins, so they keep a budget at the shift clock.
# The same top registers launch these inputs in both modes, so the minima
# are the functional ones.
set functional_inputs [get_ports {rst_n tap_* map_req_* cfg_*}]
set_input_delay {*}$outside -max 6000 $functional_inputs
set_input_delay {*}$outside -min $partition_min_tap [get_ports {tap_*}]
set_input_delay {*}$outside -min $partition_min_map_req [get_ports {map_req_*}]
set_input_delay {*}$outside -min $partition_min_cfg [get_ports {cfg_*}]
# The top bypasses its reset synchronizer in test mode, and the tester holds
# rst_n still while the chains shift, so the functional minimum holds here too.
set_input_delay {*}$outside -min $partition_min_rst [get_ports rst_n]

set functional_outputs [get_ports {flag_tap[*] map_rsp_* map_busy}]
set_output_delay {*}$outside -max 6000 $functional_outputs
set_output_delay {*}$outside -min $partition_min_flag [get_ports {flag_tap[*]}]
set_output_delay {*}$outside -min 0 [get_ports {map_rsp_* map_busy}]
