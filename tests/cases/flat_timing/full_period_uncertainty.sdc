source constraints/xbar.sdc

# A full period of setup uncertainty leaves no path with positive slack
set_clock_uncertainty -setup $core_period [get_clocks core_clk]
