set core [at_mean_arrival clk]

# count bins, south
set_input_delay {*}$core -max 3.4 [get_ports {bin_valid bin_last bin_count}]
set_input_delay {*}$core -min 0.0 [get_ports {bin_valid bin_last bin_count}]

# tuning words, north
set_output_delay {*}$core -max 5.0 [get_ports {tune_strobe tune_word}]
set_output_delay {*}$core -min 0.0 [get_ports {tune_strobe tune_word}]

# pass-through, west in and east out
set_input_delay {*}$core -max 4.8 [get_ports {raw_in_valid raw_in_data}]
set_input_delay {*}$core -min 0.0 [get_ports {raw_in_valid raw_in_data}]
set_output_delay {*}$core -max 4.8 [get_ports {raw_out_valid raw_out_data}]
set_output_delay {*}$core -min 0.0 [get_ports {raw_out_valid raw_out_data}]

# result stream, east
set_input_delay {*}$core -max 4.3 [get_ports res_tready]
set_input_delay {*}$core -min 0.0 [get_ports res_tready]
set_output_delay {*}$core -max 4.3 [get_ports {res_tvalid res_tdata res_tid}]
set_output_delay {*}$core -min 0.0 [get_ports {res_tvalid res_tdata res_tid}]
