proc read_timing_views {} {
  global slow_lib macro_libs_slow sdc_file platform_dir
  read_liberty $slow_lib
  foreach lib $macro_libs_slow {
    read_liberty $lib
  }
}

proc load_stage {stage} {
  global build_dir design sdc_file platform_dir threads
  set_thread_count $threads
  read_db $build_dir/$stage/$design.odb
  read_timing_views
  read_sdc $sdc_file
  source $platform_dir/setRC.tcl
}

# both timing corners, for the stages from the clock tree on
proc load_corners {stage} {
  global build_dir design sdc_file platform_dir threads slow_lib fast_lib macro_libs_slow macro_libs_fast
  set_thread_count $threads
  define_corners slow fast
  read_db $build_dir/$stage/$design.odb
  foreach corner {slow fast} lib [list $slow_lib $fast_lib] macro_set [list $macro_libs_slow $macro_libs_fast] {
    read_liberty -corner $corner $lib
    foreach macro_lib $macro_set {
      read_liberty -corner $corner $macro_lib
    }
  }
  read_sdc $sdc_file
  source $platform_dir/setRC.tcl
}

proc save_stage {stage} {
  global build_dir design
  file mkdir $build_dir/$stage
  write_db $build_dir/$stage/$design.odb
  write_def $build_dir/$stage/$design.def
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# The pins of the given ports share the gaps of a row, so a gap is wide enough for its share of
# them, placed on both vertical layers at the pin pitch of each, and never under bank_gap.
proc row_gap {prefixes gaps} {
  global bank_gap pin_pitch pin_layers_vertical macro_halo site_width
  set pins 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach prefix $prefixes {
      if {[string match $prefix* [$bterm getName]]} {
        incr pins
      }
    }
  }
  set pitch [expr {$pin_pitch / [llength $pin_layers_vertical]}]
  set width [expr {max($bank_gap, ceil(double($pins) / $gaps) * $pitch + 2 * $macro_halo)}]
  return [expr {ceil($width / $site_width - 1e-6) * $site_width}]
}

# A row alternates the side of port 0's left-edge pins, so that two macros share each gap and the
# next two abut at their halos. Item i faces west when i is even and east when odd. Gaps stand west
# of every even item and east of an odd last one.
proc row_spacing {count} {
  set gaps [expr {($count + 1) / 2 + ($count % 2 == 0 ? 1 : 0)}]
  set abutments [expr {$count / 2}]
  return [list $gaps $abutments]
}

# parasitics of the routed wires for both corners, each with its own rules
proc extract_corners {label} {
  global build_dir design rc_rules_slow rc_rules_fast
  foreach corner {slow fast} rules [list $rc_rules_slow $rc_rules_fast] {
    extract_parasitics -ext_model_file $rules
    write_spef $build_dir/$label/${design}_$corner.spef
    read_spef -corner $corner $build_dir/$label/${design}_$corner.spef
  }
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
}

# The layout tool may bring its own passes for the router's last markers and a check of the wires.
# Without them, the markers of the detailed router are counted and the wires are left to sign-off.
proc mend_routes {} {
  set count 0
  foreach category [[ord::get_db_block] getMarkerCategories] {
    incr count [$category getMarkerCount]
  }
  return $count
}

proc check_routes {} {
  puts "no wiring check in this layout tool"
  return 0
}
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}
