source flow/settings.tcl
source flow/common.tcl
set ::clock_tree_built 1
load_corners route
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set_dont_use $dont_use
set_routing_layers -signal $routing_layers_signal -clock $routing_layers_clock
set_placement_padding -masters $tie_cell -left 1 -right 1
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
file mkdir $build_dir/eco

# The estimates of global routing missed the routed hold slack at the fast corner by up to 0.2 ns,
# so this round repairs on the routed wires.
extract_corners eco
report_checks -path_delay min -scenes fast -group_path_count 10 -format end

# cells as routed
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental
repair_timing -hold -hold_margin $eco_hold_margin -skip_cell_moves
repair_timing -setup -setup_margin $eco_setup_margin -few_cells -skip_cell_moves

# Slews on the routed wires, since the estimates had left a long APB output net at 1.56 ns.
repair_design -slew_margin $eco_slew_margin -cap_margin $cap_margin

# new and resized cells, and the nets on their pins
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
puts "eco: [llength $changed] new or resized cells"

# only the changed cells move while they are legalized
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $nets] nets routed again"
global_route -end_incremental -congestion_report_file $build_dir/eco/congestion.rpt

repair_antennas $diode_cell -ratio_margin $antenna_margin
detailed_route -output_drc $build_dir/eco/drc.rpt -droute_end_iter $route_rounds -verbose 1
set markers [mend_routes]
check_antennas -report_file $build_dir/eco/antenna.rpt
check_routes
puts "router markers left: $markers"

save_stage eco

extract_corners eco
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -violators
