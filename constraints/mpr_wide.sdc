# CLOCKS
# The wide outline runs clk at 1.0 ns.
set ::mpr_clock_period 1000
