# Read after the block's constraints: a setup uncertainty longer than the core period, which no layout meets
set_clock_uncertainty -setup 8.0 [get_clocks core_clk]
