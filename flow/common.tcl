proc read_timing_views {} {
  global slow_lib macro_libs sdc_file platform_dir
  read_liberty $slow_lib
  foreach lib $macro_libs {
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
  global build_dir design sdc_file platform_dir threads slow_lib fast_lib macro_libs
  set_thread_count $threads
  define_corners slow fast
  read_db $build_dir/$stage/$design.odb
  foreach corner {slow fast} lib [list $slow_lib $fast_lib] {
    read_liberty -corner $corner $lib
    foreach macro_lib $macro_libs {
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
# them at the pin pitch, and never under bank_gap.
proc row_gap {prefixes gaps} {
  global bank_gap pin_pitch macro_halo site_width
  set pins 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach prefix $prefixes {
      if {[string match $prefix* [$bterm getName]]} {
        incr pins
      }
    }
  }
  set width [expr {max($bank_gap, ceil(double($pins) / $gaps) * $pin_pitch + 2 * $macro_halo)}]
  return [expr {ceil($width / $site_width - 1e-6) * $site_width}]
}
