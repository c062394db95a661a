source flow/settings.tcl
source flow/common.tcl
load_stage scan_insert

set_dont_use $dont_use
set_routing_layers -signal $routing_layers_signal -clock $routing_layers_clock
set_placement_padding -masters $tie_cell -left 1 -right 1

# first placement, for the scan order
global_placement -density $place_density
source flow/scan_stitch.tcl

# placement with timing
global_placement -incremental -timing_driven -density $place_density
estimate_parasitics -placement
repair_design
detailed_placement
repair_timing -setup -setup_margin 0.05
detailed_placement
check_placement

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -violators
report_design_area

save_stage place
