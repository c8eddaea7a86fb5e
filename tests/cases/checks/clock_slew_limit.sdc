set_units -time ps -capacitance fF
create_clock -name clk -period 1000 [get_ports clk]

# CLOCK SLEW
set_max_transition 60 -clock_path [all_clocks]
