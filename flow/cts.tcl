source flow/settings.tcl
source flow/common.tcl
load_corners place

set block [ord::get_db_block]
set_dont_use $dont_use
set_routing_layers -signal $routing_layers_signal -clock $routing_layers_clock
set_placement_padding -masters $tie_cell -left 1 -right 1

# Port 0 of every macro is clocked by its own clock gate and port 1's clock is tied low, so the
# macro clock pins are balanced behind their gates like the gated registers.
clock_tree_synthesis -load_ratio $cts_load_ratio -max_skew $cts_max_skew -max_sink_slew $cts_max_sink_slew
global_connect
detailed_placement

# port budgets follow the tree
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_clock_skew -hold

# Slews are held well inside the later 0.9 ns limit here, where buffers are still cheap to place,
# and loads keep a margin for the wires that routing adds at the SRAM outputs.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# timing after the tree
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay min -scenes slow -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -fields {slew cap input_pins} -digits 3
report_check_types -max_slew -max_capacitance -violators
report_clock_skew
report_clock_skew -hold
report_design_area

save_stage cts
