create_clock -name clk -period $core_period [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]

set_clock_uncertainty -setup 0.30 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 0.04 [get_clocks {clk pclk}]
