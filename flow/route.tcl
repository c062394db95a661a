source flow/settings.tcl
source flow/common.tcl
set ::clock_tree_built 1
load_corners cts
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set_dont_use $dont_use
set_routing_layers -signal $routing_layers_signal -clock $routing_layers_clock
set_placement_padding -masters $tie_cell -left 1 -right 1
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Global routing stops the stage on overflow, since detailed routing would not close it.
file mkdir $build_dir/route
global_route -congestion_report_file $build_dir/route/congestion.rpt -verbose

# timing on the global routes, with the routes kept up to date
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# hold buffers load nets that met their limits before, the SRAM outputs among them
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/route/congestion_repaired.rpt

# antennas, on the global routes first
repair_antennas $diode_cell -ratio_margin $antenna_margin
check_placement

# Rounds are bounded, so that a net that cannot close does not hold the stage for an hour, and
# the mending pass takes the markers that are left.
detailed_route -output_drc $build_dir/route/drc.rpt -droute_end_iter $route_rounds -verbose 1

# antennas that the detailed routes left, and the routes of the repair
repair_antennas $diode_cell -ratio_margin $antenna_margin
detailed_route -output_drc $build_dir/route/drc.rpt -droute_end_iter $route_rounds -verbose 1
set markers [mend_routes]
check_antennas -report_file $build_dir/route/antenna.rpt
check_routes
puts "router markers left: $markers"

# The database is written before extraction, which drops the router's patches.
save_stage route

extract_corners route
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -violators
report_clock_skew
report_design_area

# pins over the screened grade's 0.9 ns, for the later change; the database is already written
set_max_transition 0.9 [current_design]
report_check_types -max_slew -violators
