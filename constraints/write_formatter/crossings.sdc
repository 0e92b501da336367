# CLOCK CROSSINGS
# The host clock and the two write clocks are asynchronous to each other. Command and event toggles, held command
# data, the band flag, the mux selects and the watchdog's clears cross between them, so each path is bounded to
# the crossing bound, less than any of the periods, and its hold check is dropped.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks host_clk] -to [get_clocks wclk_a]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks host_clk] -to [get_clocks wclk_b]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks wclk_a] -to [get_clocks host_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks wclk_b] -to [get_clocks host_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks wclk_a] -to [get_clocks wclk_b]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks wclk_b] -to [get_clocks wclk_a]
set_false_path -hold -from [get_clocks host_clk] -to [get_clocks wclk_a]
set_false_path -hold -from [get_clocks host_clk] -to [get_clocks wclk_b]
set_false_path -hold -from [get_clocks wclk_a] -to [get_clocks host_clk]
set_false_path -hold -from [get_clocks wclk_b] -to [get_clocks host_clk]
set_false_path -hold -from [get_clocks wclk_a] -to [get_clocks wclk_b]
set_false_path -hold -from [get_clocks wclk_b] -to [get_clocks wclk_a]
