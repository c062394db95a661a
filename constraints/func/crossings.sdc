# the bridge holds address and write data while its request is up and passes request and acknowledge through
# two-flop synchronizers, so a path from pclk to clk needs a bound of one core period and no hold check
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# hold between the asynchronous clocks has no meaning behind the synchronizers
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# the acknowledge and read data come back the same way, held while the acknowledge is up
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# hold between the asynchronous clocks has no meaning behind the synchronizers
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
