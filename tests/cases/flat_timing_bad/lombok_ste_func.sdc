source constraints/lombok_ste_func.sdc

# half the cycle taken by uncertainty, which leaves the store read no time
set_clock_uncertainty -setup 4.35 [get_clocks clk]
