source constraints/torus_nme_func.sdc

# Setup uncertainty of 900 ps leaves every register path short of its period.
set_clock_uncertainty -setup 900 [all_clocks]
