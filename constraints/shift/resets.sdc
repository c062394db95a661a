set_input_delay -clock clk 0.0 [get_ports rst_n]
set_input_delay -clock pclk 0.0 [get_ports presetn]

# In test mode the reset ports bypass their synchronizers and reach every register of their domain, the
# bridge's reset-seen inputs too. The tester drives them like the scan inputs, a quarter of the 40 ns shift
# period ahead of the clocks, so the bypassed resets are bounded by the other three quarters.
set_max_delay 30.0 -ignore_clock_latency -from [get_ports rst_n]
# a reset port has no timed relation to any clock edge, so it has no hold check
set_false_path -hold -from [get_ports rst_n]

# presetn is bounded alike in test mode
set_max_delay 30.0 -ignore_clock_latency -from [get_ports presetn]
# a reset port has no timed relation to any clock edge, so it has no hold check
set_false_path -hold -from [get_ports presetn]
