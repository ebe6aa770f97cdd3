# The capture constraints with 5 ns of hold uncertainty between the two
# functional clocks, which no path between them meets.
source constraints/capture.sdc
set_clock_uncertainty -hold 5.0 -from [get_clocks clk] -to [get_clocks sample_clk]
set_clock_uncertainty -hold 5.0 -from [get_clocks sample_clk] -to [get_clocks clk]
