set port [at_mean_arrival pclk]

set_input_delay {*}$port -max 16.0 [get_ports {apb_paddr apb_psel apb_penable apb_pwrite apb_pwdata apb_pstrb}]
set_input_delay {*}$port -min 0.0 [get_ports {apb_paddr apb_psel apb_penable apb_pwrite apb_pwdata apb_pstrb}]
set_output_delay {*}$port -max 16.0 [get_ports {apb_prdata apb_pready apb_pslverr}]
set_output_delay {*}$port -min 0.0 [get_ports {apb_prdata apb_pready apb_pslverr}]
