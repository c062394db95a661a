# functional mode keeps the scan muxes on their functional inputs
set_case_analysis 0 [get_ports scan_en]
# functional mode releases resets through their synchronizers
set_case_analysis 0 [get_ports test_mode]

# chains 0 to 15 on clk and chain 16 on pclk, each port with a quarter of its clock
set core_chains {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_chains $chain
}
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 2.4 [get_ports [lmap chain $core_chains {format {scan_in[%d]} $chain}]]
set_input_delay {*}$core -min 0.0 [get_ports [lmap chain $core_chains {format {scan_in[%d]} $chain}]]
set_output_delay {*}$core -max 2.4 [get_ports [lmap chain $core_chains {format {scan_out[%d]} $chain}]]
set_output_delay {*}$core -min 0.0 [get_ports [lmap chain $core_chains {format {scan_out[%d]} $chain}]]

set port [at_mean_arrival pclk]
set_input_delay {*}$port -max 10.0 [get_ports {scan_in[16]}]
set_input_delay {*}$port -min 0.0 [get_ports {scan_in[16]}]
set_output_delay {*}$port -max 10.0 [get_ports {scan_out[16]}]
set_output_delay {*}$port -min 0.0 [get_ports {scan_out[16]}]
