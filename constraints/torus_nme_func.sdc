set_units -time ps -capacitance fF
# The speed grade's period and budgets.
source constraints/grades.tcl

# CLOCKS
create_clock -name clk -period [grade_value clk_period] [get_ports clk]
# The phase gate passes every second rising edge of clk and stays open for
# half a clk period, so cfg_clk rises on clk edges 1 and 5 and falls on edge 2.
create_generated_clock -name cfg_clk -source [get_ports clk] -edges {1 2 5} \
    [get_pins u_clkgen.u_phase_gate.u_cell/GCLK]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
# Clock edges are held to a quarter of the cells' characterized slew range,
# so the tree's stage delays and their 5% derate stay where they were budgeted.
set_max_transition -clock_path 80 [all_clocks]

# MODE
# Functional mode: the test mux passes cfg_clk and scan shift is off.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The queue RAMs have only a typical view, so they carry 10% either way at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# PORT DRIVE AND LOAD
# The hand-off timing views are written without the drivers, which would
# otherwise be counted into every arc of the view.
if {![info exists ::block_views]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# PORT BUDGETS
# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set config_outside [at_mean_arrival cfg_clk]

# PIXEL INGRESS (clk)
set pixel_inputs [get_ports {pix_* cfg_phase}]
set_input_delay {*}$core_outside -max [grade_value pixel_input] $pixel_inputs
set_input_delay {*}$core_outside -min 0 $pixel_inputs

# CANDIDATES (clk)
set candidate_outputs [get_ports {cand_valid cand_data[*]}]
set_output_delay {*}$core_outside -max [grade_value candidate] $candidate_outputs
set_output_delay {*}$core_outside -min 0 $candidate_outputs
set_input_delay {*}$core_outside -max [grade_value candidate] [get_ports cand_ready]
set_input_delay {*}$core_outside -min 0 [get_ports cand_ready]

# HOST ACCESS (cfg_clk)
set axi_inputs [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set_input_delay {*}$config_outside -max [grade_value host] $axi_inputs
set_input_delay {*}$config_outside -min 0 $axi_inputs
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}]
set_output_delay {*}$config_outside -max [grade_value host] $axi_outputs
set_output_delay {*}$config_outside -min 0 $axi_outputs

# SCAN CHAINS (clk)
# The chains carry nothing in this mode, but their end flops are ordinary
# clk registers, so the ports get the candidate port's budget.
set scan_inputs [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -max [grade_value candidate] $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs
set scan_outputs [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -max [grade_value candidate] $scan_outputs
set_output_delay {*}$core_outside -min 0 $scan_outputs

# RESETS
# rst_n and cfg_rst_n are asynchronous. Here they reach only the clears of
# the synchronizers' first two flops, whose release two more clk flops retime,
# so the wire to those pins is bounded to one period and has no hold check.
set_max_delay [grade_value clk_period] -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
# Asynchronous ports: removal at the synchronizers is covered by the two retiming flops.
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]
