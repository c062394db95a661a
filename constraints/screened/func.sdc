set screened_dir [file dirname [file normalize [info script]]]
source [file join [file dirname $screened_dir] func tracking_engine.sdc]

# The A0 clocks file sets uncertainty per clock, setup and hold apart, so a hold-only setting on the
# same clocks replaces 0.04 ns and leaves setup at 0.30 ns.
set_clock_uncertainty -hold 0.06 [get_clocks {clk pclk}]

# design rules
set_max_transition 0.9 [current_design]
