set screened_dir [file dirname [file normalize [info script]]]
source [file join [file dirname $screened_dir] shift tracking_engine.sdc]

# hold uncertainty of the screened grade, setup left at 0.30 ns
set_clock_uncertainty -hold 0.06 [get_clocks {clk pclk}]

# design rules
set_max_transition 0.9 [current_design]
