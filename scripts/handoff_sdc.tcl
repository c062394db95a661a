# A mode's constraint files are run as Tcl with every SDC command replaced by one that writes the command
# out with its arguments evaluated, so the result is one file that needs nothing outside itself.

namespace eval handoff {
  variable lines {}
  variable propagated 0
  variable flavor [lindex $::argv 0]
  variable mode_sdc [lindex $::argv 1]
  variable reference [lindex $::argv 2]
  variable output [lindex $::argv 3]
  if {[llength $::argv] != 4 || $flavor ni {block model ports}} {
    puts stderr "usage: tclsh scripts/handoff_sdc.tcl block|model|ports MODE_SDC REFERENCE OUTPUT"
    exit 2
  }
  variable root [file normalize [pwd]]

  variable registers [dict create]
  set channel [open $reference]
  foreach line [split [read $channel] \n] {
    if {[llength $line] == 2} {
      dict set registers {*}$line
    } elseif {[string trim $line] ne ""} {
      error "$reference: unread line: $line"
    }
  }
  close $channel
}

proc handoff::emit {text} {
  variable lines
  lappend lines $text
}

# A list of names is written in one pair of braces, bus bits included.
proc handoff::object {command args} {
  set words [list $command]
  foreach value $args {
    if {[llength $value] > 1 && ![regexp {[{}\\\s]} [join $value ""]]} {
      lappend words "{[join $value { }]}"
    } else {
      lappend words [list $value]
    }
  }
  return "\[[join $words { }]\]"
}

proc handoff::word {value} {
  if {[regexp {^\[(get_|all_|current_design)} $value] && [string index $value end] eq "\]"} {
    return $value
  }
  return [list $value]
}

# The model flavor has no port drivers, for the timing models. The ports flavor is what a chip times
# the models with, so derates on named cells are left out, as the models carry the block's own.
proc handoff::command {name args} {
  variable flavor
  if {$flavor eq "model" && $name eq "set_driving_cell"} {
    return
  }
  if {$flavor eq "ports" && $name eq "set_timing_derate" && [regexp {^\[} [lindex $args end]]} {
    return
  }
  set at [lsearch -exact $args -reference_pin]
  if {$flavor eq "ports" && $at >= 0} {
    set args [lreplace $args $at [expr {$at + 1}]]
    return [reference_delay $name $args]
  }
  emit [join [concat $name [lmap value $args {word $value}]] " "]
}

# A budget against the reference register becomes one against the clock at the block's port, moved
# by that register's clock arrival: late for a launch outside, early for a capture outside.
proc handoff::reference_delay {name arguments} {
  set clock [lindex $arguments [expr {[lsearch -exact $arguments -clock] + 1}]]
  set side [lsearch -inline -regexp $arguments {^-(max|min)$}]
  set value [lsearch -inline -regexp $arguments {^-?[0-9.]+$}]
  if {$side eq "" || $value eq ""} {
    error "$name $arguments: a budget against a reference register needs -max or -min and one value"
  }
  set arrival [dict get {
    set_input_delay,-max late set_input_delay,-min early set_output_delay,-max early set_output_delay,-min late
  } $name,$side]
  set sign [expr {$name eq "set_input_delay" ? "+" : "-"}]
  set words [lmap word $arguments {word $word}]
  set at [lsearch -exact $arguments $value]
  lset words $at "\[expr {$value $sign \$reference_${arrival}($clock)}\]"
  emit "$name [join $words { }]"
}

foreach name {
  create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition set_clock_groups
  set_propagated_clock set_clock_sense set_input_delay set_output_delay set_max_delay set_min_delay set_false_path
  set_multicycle_path set_case_analysis set_disable_timing set_driving_cell set_input_transition set_load
  set_max_transition set_max_capacitance set_max_fanout set_timing_derate group_path set_ideal_network
} {
  interp alias {} $name {} handoff::command $name
}
foreach name {
  get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins all_inputs all_outputs all_clocks
  all_registers current_design
} {
  interp alias {} $name {} handoff::object $name
}

# The clock tree is built, so clocks are propagated and a budget counts from the register nearest
# the mean arrival of its clock, as the mode's constraints compute it.
proc at_mean_arrival {clock} {
  if {![dict exists $handoff::registers $clock]} {
    error "no reference register for clock $clock"
  }
  set handoff::propagated 1
  return [list -clock $clock -reference_pin [handoff::object get_pins [dict get $handoff::registers $clock]]]
}

# Constraint files are read a command at a time, so that their comments are kept. A file outside the
# project, such as the sign-off command's helper, is not read, and a command of it other than
# at_mean_arrival stops the script as unknown.
proc source {path} {
  set path [file normalize $path]
  if {![string match $handoff::root/* $path]} {
    return
  }
  set previous [info script]
  info script $path
  set channel [open $path]
  set text [read $channel]
  close $channel
  handoff::emit ""
  handoff::emit "# [string range $path [string length $handoff::root/] end]"
  set chunk ""
  foreach line [split $text \n] {
    append chunk $line \n
    if {![info complete $chunk]} {
      continue
    }
    set trimmed [string trim $chunk]
    if {$trimmed eq ""} {
      handoff::emit ""
    } elseif {[string index $trimmed 0] eq "#"} {
      handoff::emit $trimmed
    } else {
      uplevel #0 $chunk
    }
    set chunk ""
  }
  if {[string trim $chunk] ne ""} {
    error "$path ends inside a command"
  }
  info script $previous
}

source $handoff::mode_sdc

if {$handoff::propagated} {
  set at [lsearch -all -regexp $handoff::lines {^create_(generated_)?clock }]
  set handoff::lines [linsert $handoff::lines [expr {[lindex $at end] + 1}] \
    "# the clock tree is built, so clocks are propagated and port budgets count from the clock pin of the" \
    "# register nearest the mean clock arrival at every corner" \
    "set_propagated_clock \[all_clocks\]"]
}

set channel [open $handoff::output.part w]
puts $channel "# written by scripts/handoff_sdc.tcl from $handoff::mode_sdc ($handoff::flavor); do not edit"
set blank 0
foreach line $handoff::lines {
  if {$line eq "" && $blank} {
    continue
  }
  set blank [expr {$line eq ""}]
  puts $channel $line
}
close $channel
file rename -force $handoff::output.part $handoff::output
