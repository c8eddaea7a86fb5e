set_units -time ps -capacitance fF

# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
# Clock edges are held to a quarter of the cells' characterized slew range,
# so the tree's stage delays and their 5% derate stay where they were budgeted.
set_max_transition -clock_path 80 [all_clocks]

# MODE
# Scan shift: the test mux clocks the configuration domain from clk, the
# reset synchronizers are bypassed and every clock gate is forced open.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The queue RAMs have only a typical view, so they carry 10% either way at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# SCAN CHAINS
# The tester gets 60% of the shift period at each end of a chain.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set scan_inputs [get_ports {scan_in[*]}]
set_input_delay {*}$outside -max 6000 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set scan_outputs [get_ports {scan_out[*]}]
set_output_delay {*}$outside -max 6000 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# FUNCTIONAL PORTS
# The flops load their scan inputs, but the ports still reach RAM pins and
# data pins, so every one keeps the same budget on the shift clock.
set functional_inputs [get_ports {cfg_phase pix_* cand_ready axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set_input_delay {*}$outside -max 6000 $functional_inputs
set_input_delay {*}$outside -min 0 $functional_inputs
set functional_outputs [get_ports {cand_valid cand_data[*] axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}]
set_output_delay {*}$outside -max 6000 $functional_outputs
set_output_delay {*}$outside -min 0 $functional_outputs

# RESETS
# rst_n and cfg_rst_n are asynchronous. In test mode they also bypass the
# synchronizers to every synchronous reset, so they are bounded to one shift
# period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
# Asynchronous ports: the tester holds them still while the chains shift.
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]
