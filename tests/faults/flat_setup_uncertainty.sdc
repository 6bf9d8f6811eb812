# The partition's own constraints with 8 ns of setup uncertainty, so that
# every setup slack is negative.
source constraints/nce_part.func.sdc
set_clock_uncertainty -setup 8.0 [get_clocks clk_i]
