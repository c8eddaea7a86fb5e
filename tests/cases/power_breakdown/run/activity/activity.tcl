set "::so::activity(clk)" {2e+09 0.5}
set "::so::activity(cfg_load)" {1e+06 0.5}
set "::so::activity(u_cfg.thr_sq\[0\]\$_DFF_P_.CLK)" {2e+09 0.5}
set "::so::activity(u_cfg.thr_sq\[0\]\$_DFF_P_.D)" {1e+06 0.5}
set "::so::activity(u_cfg.thr_sq\[0\]\$_DFF_P_.QN)" {1e+06 0.5}
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {
}
