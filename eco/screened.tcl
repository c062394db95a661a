source flow/settings.tcl
source flow/common.tcl
source eco/settings.tcl
set ::clock_tree_built 1
set_thread_count $threads
file mkdir $build_dir/finish

# routed A0 database, both modes at every corner
read_db $::env(START_DATABASE)
foreach {corner lib rules} $screened_corners {
  read_liberty $lib
}
foreach lib [concat {*}[dict values $screened_macro_libs]] {
  read_liberty $lib
}
set block [ord::get_db_block]
set_dont_use $dont_use
set_routing_layers -signal $routing_layers_signal -clock $routing_layers_clock
set_placement_padding -masters $tie_cell -left 1 -right 1
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
remove_fillers

foreach {mode sdc} $screened_modes {
  set_mode $mode
  foreach {corner lib rules} $screened_corners {
    define_scene ${mode}_$corner -mode $mode -liberty [list $lib {*}[dict get $screened_macro_libs $corner]]
  }
}

# A file read again under the name that a scene was given does not reach the scene, so every
# extraction is read into each scene by name.
proc read_parasitics {label} {
  global build_dir design screened_corners screened_modes
  foreach {corner lib rules} $screened_corners {
    extract_parasitics -ext_model_file $rules
    write_spef $build_dir/finish/${design}_${label}_$corner.spef
    foreach {mode sdc} $screened_modes {
      read_spef -corner ${mode}_$corner $build_dir/finish/${design}_${label}_$corner.spef
    }
  }
}

# The timer gives no slew to nets that case analysis holds constant, which are the scan enable and
# test mode trees in both modes, while sign-off checks them. Their case analysis is lifted while slew
# is repaired and reported.
proc free_test_ports {} {
  global screened_case_ports
  foreach {mode values} $screened_case_ports {
    set_mode $mode
    unset_case_analysis [get_ports [dict keys $values]]
  }
}

proc hold_test_ports {} {
  global screened_case_ports
  foreach {mode values} $screened_case_ports {
    set_mode $mode
    dict for {port value} $values {
      set_case_analysis $value [get_ports $port]
    }
  }
}

# worst slacks of each scene and the slew violations; returns their count
proc report_scenes {label} {
  puts "$label: scene, worst setup and hold slack (ns)"
  foreach scene [sta::scenes] {
    puts [format "$label: %-14s %8.3f %8.3f" [$scene name] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
  free_test_ports
  set count [sta::max_slew_violation_count]
  puts [format "$label: worst slew slack %.3f ns, %d pins over their limit" [sta::max_slew_check_slack] $count]
  report_check_types -max_slew -max_capacitance -violators
  hold_test_ports

  # A setup miss on the extracted wires needs another round too. The slew buffers of the first
  # round can lengthen a path that was close, which sign-off then finds.
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  if {$setup < 0.0} {
    puts [format "$label: worst setup slack %.3f ns" $setup]
    incr count
  }
  return $count
}

proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $places
}

# cells new or resized since the given places, and the cells of A0 that moved
proc changes_since {places label} {
  global a0_places
  set changed {}
  set added 0
  set resized 0
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $places $name]} {
      lappend changed $inst
    } elseif {[lindex [dict get $places $name] 0] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    }
    if {![dict exists $a0_places $name]} {
      incr added
      continue
    }
    lassign [dict get $a0_places $name] master location
    if {$master ne [[$inst getMaster] getName]} {
      incr resized
    }
    if {$location ne [$inst getLocation]} {
      incr moved
      puts "$label: A0 cell $name moved"
    }
  }
  puts "$label: against A0, $added cells added, $resized resized, $moved moved"
  return $changed
}

# One round repairs slew, capacitance and hold on the parasitics in hand, legalizes the new cells
# and routes their nets. Every A0 cell and clock net is held meanwhile, so that the repairs add
# buffers and neither size nor move an A0 cell. Left free, repair_design resized about 650 A0 cells
# and shifted some 40 of them to fit, a flop among them, which the frozen placement does not allow.
proc repair_round {round} {
  global a0_places block screened_slew_margin cap_margin eco_hold_margin screened_setup_margin
  global build_dir diode_cell antenna_margin route_rounds
  set places [cell_places]
  set held {}
  foreach inst [$block getInsts] {
    if {[dict exists $a0_places [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }

  # A0 cells are locked in place as well, since repair_design moved two held flops to fit buffers
  set fixed {}
  foreach inst [$block getInsts] {
    if {[dict exists $a0_places [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend fixed $inst
    }
  }

  global_route -start_incremental
  free_test_ports
  repair_design -slew_margin $screened_slew_margin -cap_margin $cap_margin
  hold_test_ports
  repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only -skip_cell_moves
  if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $screened_setup_margin} {
    repair_timing -setup -setup_margin $screened_setup_margin -few_cells -skip_cell_moves
  }
  foreach object $held {
    $object setDoNotTouch 0
  }
  foreach inst $fixed {
    $inst setPlacementStatus PLACED
  }

  # only the changed cells move while they are legalized
  set changed [changes_since $places "round $round repaired"]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  foreach inst $changed {
    $inst setPlacementStatus PLACED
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
  puts "round $round: [dict size $nets] nets routed again"
  global_route -end_incremental -congestion_report_file $build_dir/finish/congestion_$round.rpt

  repair_antennas $diode_cell -ratio_margin $antenna_margin
  detailed_route -output_drc $build_dir/finish/drc_$round.rpt -droute_end_iter $route_rounds -verbose 1
  set markers [mend_routes]
  check_antennas -report_file $build_dir/finish/antenna_$round.rpt
  check_routes
  puts "round $round: router markers left $markers"
  changes_since $places "round $round routed"
}

read_parasitics start
foreach {mode sdc} $screened_modes {
  read_sdc -mode $mode $sdc
  set_mode $mode
  set_propagated_clock [all_clocks]
}
report_scenes before
report_checks -path_delay min -group_path_count 10 -format end

# Every round ends on extracted parasitics of its own routes, which decide whether another is needed.
set a0_places [cell_places]
set violations 1
for {set round 1} {$round <= $screened_rounds && $violations > 0} {incr round} {
  repair_round $round
  read_parasitics round_$round
  set violations [report_scenes "round $round"]
}
if {$violations > 0} {
  puts "screened: $violations slew violations left after $screened_rounds rounds"
}

# filler in every gap of the rows
filler_placement $fill_cells
global_connect
check_placement

save_stage finish
write_verilog $build_dir/finish/$design.v

report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 10 -format end
