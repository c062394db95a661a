source flow/settings.tcl

# corners of the timing views: cell library and extraction rules
set typical_lib [file join [file dirname $slow_lib] sky130_fd_sc_hd__tt_025C_1v80.lib]
if {![info exists rc_rules_typical]} {
  set rc_rules_typical [string map {.max. .nom.} $rc_rules_slow]
}
set handoff_corners [dict create \
  ss_100C_1v60 [list $slow_lib $rc_rules_slow] \
  tt_025C_1v80 [list $typical_lib $rc_rules_typical] \
  ff_n40C_1v95 [list $fast_lib $rc_rules_fast]]

dict for {corner files} $handoff_corners {
  lassign $files library rules
  if {![string match *$corner* [file tail $library]]} {
    error "the cell library of $corner is [file tail $library]"
  }
  foreach file [concat $files $macro_libs] {
    if {![file exists $file]} {
      error "$corner: missing $file"
    }
  }
}

proc corner_library {corner} {
  return [lindex [dict get $::handoff_corners $corner] 0]
}

proc corner_rules {corner} {
  return [lindex [dict get $::handoff_corners $corner] 1]
}

# the cells and the SRAMs, whose views are typical only, for one corner or for all
proc read_corner_libraries {{corner ""}} {
  global macro_libs handoff_corners
  if {$corner ne ""} {
    read_liberty [corner_library $corner]
    foreach library $macro_libs {
      read_liberty $library
    }
    return
  }
  dict for {name files} $handoff_corners {
    read_liberty -corner $name [lindex $files 0]
    foreach library $macro_libs {
      read_liberty -corner $name $library
    }
  }
}

# A view goes to a temporary name first, so that a session that stops leaves no view behind.
proc finish_view {path} {
  file rename -force $path.part $path
}
