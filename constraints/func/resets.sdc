set_input_delay -clock clk 0.0 [get_ports rst_n]
set_input_delay -clock pclk 0.0 [get_ports presetn]

# rst_n is asynchronous at the port and enters through the core reset synchronizers, which a bound of one core period keeps close
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no timed relation to any clock edge, so it has no hold check
set_false_path -hold -from [get_ports rst_n]

# presetn is asynchronous at the port and enters through the APB reset synchronizer, bounded alike
set_max_delay $core_period -ignore_clock_latency -from [get_ports presetn]
# presetn has no timed relation to any clock edge, so it has no hold check
set_false_path -hold -from [get_ports presetn]
