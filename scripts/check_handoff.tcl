source scripts/handoff_common.tcl
source flow/common.tcl
set step $::env(HANDOFF_CHECK)
set failures {}

proc fail {message} {
  global failures
  puts "FAIL $message"
  lappend failures $message
}

# worst setup and hold slack from the inputs and to the outputs of each port group
proc port_group_slacks {} {
  set rows {}
  foreach group {bin_ tune_ raw_in_ raw_out_ res_ apb_} {
    foreach direction {input output} side {-from -to} {
      set ports [get_ports -quiet $group* -filter "direction == $direction"]
      if {![llength $ports]} {
        continue
      }
      set slacks {}
      foreach delay {max min} {
        set worst none
        foreach path [find_timing_paths $side $ports -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
          set slack [get_property $path slack]
          if {$worst eq "none" || $slack < $worst} {
            set worst $slack
          }
        }
        lappend slacks $worst
      }
      lappend rows [list $group $direction {*}$slacks]
    }
  }
  return $rows
}

# Each clock pin of a model: its minimum_period and the slews its own tables are written for, up to its
# max_transition. The model writer takes the minimum period as the worst over those slews.
proc model_clock_pins {path} {
  set templates [dict create]
  set pins [dict create]
  set template ""
  set pin ""
  set wanted 0
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*lu_table_template\s*\(\s*(\w+)\s*\)} $line -> name]} {
      set template $name
    } elseif {$template ne "" && [regexp {index_1\s*\(\s*"([^"]*)"} $line -> values]} {
      dict set templates $template [split [string map {" " ""} $values] ,]
      set template ""
    } elseif {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
      set pin $name
    } elseif {$pin ne "" && [regexp {^\s*max_transition\s*:\s*([-0-9.eE+]+)} $line -> value]} {
      dict set pins $pin max_transition $value
    } elseif {$pin ne "" && [regexp {\((template_\w+)\)} $line -> name]
              && ![dict exists $pins $pin template]} {
      dict set pins $pin template $name
    } elseif {[regexp {timing_type\s*:\s*"?minimum_period"?} $line]} {
      set wanted 1
    } elseif {$wanted && [regexp {values\s*\(\s*"([-0-9.eE+]+)"} $line -> value]} {
      dict set pins $pin period $value
      set wanted 0
    }
  }
  close $channel
  set found [dict create]
  dict for {pin fields} $pins {
    if {![dict exists $fields period]} {
      continue
    }
    set slews {}
    if {[dict exists $fields template] && [dict exists $templates [dict get $fields template]]} {
      set slews [dict get $templates [dict get $fields template]]
    }
    if {[dict exists $fields max_transition]} {
      lappend slews [dict get $fields max_transition]
    }
    dict set found $pin [list [dict get $fields period] [lsort -real -unique $slews]]
  }
  return $found
}

proc box_list {boxes x0 y0} {
  set shapes {}
  foreach box $boxes {
    lappend shapes [list [[$box getTechLayer] getName] \
      [expr {[$box xMin] - $x0}] [expr {[$box yMin] - $y0}] [expr {[$box xMax] - $x0}] [expr {[$box yMax] - $y0}]]
  }
  return [lsort $shapes]
}

switch $step {
  abstract {
    read_db $::env(LAYOUT)
    set block [ord::get_db_block]
    set die [$block getDieArea]
    read_lef $::env(HANDOFF_LEF)
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} {
      fail "no macro $design in $::env(HANDOFF_LEF)"
      exit 1
    }

    # size and pins against the routed database
    if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
      fail "size [microns [$master getWidth]] x [microns [$master getHeight]] um, die [microns [$die dx]] x [microns [$die dy]] um"
    }
    set pins 0
    set shapes 0
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      set mterm [$master findMTerm $name]
      if {$mterm eq "NULL"} {
        fail "pin $name missing"
        continue
      }
      incr pins
      set expected [list]
      foreach bpin [$bterm getBPins] {
        lappend expected {*}[box_list [$bpin getBoxes] [$die xMin] [$die yMin]]
      }
      set found [list]
      foreach mpin [$mterm getMPins] {
        lappend found {*}[box_list [$mpin getGeometry] 0 0]
      }
      set expected [lsort $expected]
      set found [lsort $found]
      incr shapes [llength $found]
      if {$expected ne $found} {
        fail "pin $name: [lrange $found 0 1] in the abstract, [lrange $expected 0 1] in the layout"
      }
      if {[$mterm getIoType] ne [$bterm getIoType] || [$mterm getSigType] ne [$bterm getSigType]} {
        fail "pin $name: [$mterm getIoType] [$mterm getSigType], [$bterm getIoType] [$bterm getSigType] in the layout"
      }
      set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
      foreach shape $found {
        set layer [lindex $shape 0]
        if {$supply && $layer ne "met5" || !$supply && $layer ni {met1 met2 met3 met4}} {
          fail "pin $name on $layer"
        }
      }
    }
    foreach mterm [$master getMTerms] {
      if {[$block findBTerm [$mterm getName]] eq "NULL"} {
        fail "pin [$mterm getName] is not in the layout"
      }
    }
    puts "abstract: $pins pins with $shapes shapes, [microns [$master getWidth]] x [microns [$master getHeight]] um"

    # met1 to met4 closed over the whole block, met5 open outside the supply pins
    set closed {}
    foreach box [$master getObstructions] {
      set layer [[$box getTechLayer] getName]
      if {$layer eq "met5"} {
        fail "met5 obstruction [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
      }
      if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= [$die dx] && [$box yMax] >= [$die dy]} {
        lappend closed $layer
      }
    }
    foreach layer {met1 met2 met3 met4} {
      if {$layer ni $closed} {
        fail "$layer is not closed over the block"
      }
    }
    puts "abstract: obstructions over the whole block on [lsort -unique $closed]"

    # pins by port, and by head for the head ports, with their edge, layers and span along the edge
    set spans [dict create]
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} {
        continue
      }
      set group [$bterm getName]
      if {[regexp {^(tune|bin)_([a-z]+)\[([0-9]+)\]$} $group -> prefix port bit]} {
        set head [expr {$port eq "word" ? $bit / 32 : $port eq "count" ? $bit / 8 : $bit}]
        set group "${prefix}_* head $head"
      }
      regsub {\[[0-9]+\]$} $group "" group
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[$box xMin] <= [$die xMin]} {
            set edge west
          } elseif {[$box xMax] >= [$die xMax]} {
            set edge east
          } elseif {[$box yMin] <= [$die yMin]} {
            set edge south
          } else {
            set edge north
          }
          set along [expr {$edge in {west east} ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
          dict lappend spans [list $group $edge] [list $along [[$box getTechLayer] getName]]
        }
      }
    }
    dict for {key pins} $spans {
      set positions [lmap pin $pins {lindex $pin 0}]
      set layers [lsort -unique [lmap pin $pins {lindex $pin 1}]]
      puts [format "pins %-16s %-5s %-9s %4d from %9.3f to %9.3f um" {*}$key [join $layers ,] [llength $pins] \
        [microns [tcl::mathfunc::min {*}$positions]] [microns [tcl::mathfunc::max {*}$positions]]]
    }

    # a top with the block's ports, for the timing check of the models
    set widths [dict create]
    set directions [dict create]
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} {
        continue
      }
      set name [$bterm getName]
      set width 0
      if {[regexp {^(.*)\[([0-9]+)\]$} $name -> name bit]} {
        set width [expr {$bit + 1}]
      }
      if {[dict exists $widths $name]} {
        set width [expr {max($width, [dict get $widths $name])}]
      }
      dict set widths $name $width
      dict set directions $name [string tolower [$bterm getIoType]]
    }
    set channel [open $::env(HANDOFF_WRAPPER) w]
    puts $channel "module handoff_top ([join [dict keys $widths] {, }]);"
    dict for {name width} $widths {
      set range [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]
      puts $channel "  [dict get $directions $name] $range$name;"
    }
    puts $channel "  $design block ([join [lmap name [dict keys $widths] {format .%s(%s) $name $name}] {, }]);"
    puts $channel "endmodule"
    close $channel
  }

  constraints {
    # the single-file SDC must read as the mode's own constraints did, with the same corners loaded
    define_corners {*}[dict keys $handoff_corners]
    read_db $::env(LAYOUT)
    read_corner_libraries
    read_sdc $::env(HANDOFF_SDC)
    write_sdc -no_timestamp $::env(HANDOFF_WRITTEN).check
    set written {}
    foreach file [list $::env(HANDOFF_WRITTEN) $::env(HANDOFF_WRITTEN).check] {
      set channel [open $file]
      lappend written [lsearch -all -inline -not -regexp [split [read $channel] \n] {^\s*(#|$)}]
      close $channel
    }
    lassign $written expected found
    if {![llength $expected]} {
      fail "no constraints in $::env(HANDOFF_WRITTEN)"
    }
    set missing {}
    foreach line $expected {
      if {$line ni $found} {
        lappend missing $line
      }
    }
    set extra {}
    foreach line $found {
      if {$line ni $expected} {
        lappend extra $line
      }
    }
    foreach line [lrange $missing 0 9] {
      fail "missing: $line"
    }
    foreach line [lrange $extra 0 9] {
      fail "extra: $line"
    }
    puts "constraints: [llength $found] commands as read, [llength $missing] missing, [llength $extra] extra"
  }

  flat {
    # Clock reconvergence credit is left out, because a chip that times the model gets none along
    # the block's own tree: its registers are not clocked through it.
    set corner $::env(HANDOFF_CORNER)
    read_db $::env(LAYOUT)
    read_corner_libraries $corner
    read_sdc $::env(HANDOFF_SDC)
    read_spef $::env(HANDOFF_PARASITICS)
    foreach row [port_group_slacks] {
      puts "$corner flat with reconvergence credit $row"
    }
    set sta_crpr_enabled 0

    set channel [open $::env(HANDOFF_SLACKS).part w]
    foreach row [port_group_slacks] {
      puts $channel "slack $row"
      puts "$corner flat $row"
    }
    set reference [open $::env(HANDOFF_REFERENCE)]
    set registers [split [string trim [read $reference]] \n]
    close $reference
    foreach line $registers {
      lassign $line clock pin
      set text [with_output_to_variable arrival [list report_arrival -digits 6 [get_pins $pin]]]
      if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $arrival -> early late]} {
        fail "no rising arrival of $clock at $pin"
        continue
      }
      puts $channel "reference $clock $early $late"
      puts "$corner reference $clock $pin: early $early ns, late $late ns"
    }
    close $channel
    finish_view $::env(HANDOFF_SLACKS)
  }

  model {
    set corner $::env(HANDOFF_CORNER)
    set margin [expr {$::env(HANDOFF_MARGIN_PS) / 1000.0}]
    read_liberty [corner_library $corner]
    read_liberty $::env(HANDOFF_MODEL)
    read_verilog $::env(HANDOFF_WRAPPER)
    link_design handoff_top
    set ports [llength [get_ports *]]
    set pins [llength [get_pins block/*]]
    if {$pins != $ports} {
      fail "the model has $pins of the $ports ports"
    }

    # the port budgets, from the reference register's clock arrival in the flat timing
    set expected {}
    set channel [open $::env(HANDOFF_SLACKS)]
    foreach line [split [read $channel] \n] {
      switch [lindex $line 0] {
        slack {
          dict set expected [lrange $line 1 2] [lrange $line 3 4]
        }
        reference {
          set clock [lindex $line 1]
          set ::reference_early($clock) [lindex $line 2]
          set ::reference_late($clock) [lindex $line 3]
        }
      }
    }
    close $channel
    read_sdc $::env(HANDOFF_SDC)
    set sta_crpr_enabled 0

    puts [format "%-9s %-7s %9s %9s %7s %9s %9s %7s" group ports setup model diff hold model diff]
    set found {}
    foreach row [port_group_slacks] {
      lassign $row group direction setup hold
      dict set found [list $group $direction] [list $setup $hold]
      if {![dict exists $expected [list $group $direction]]} {
        fail "$group $direction: no flat timing"
        continue
      }
      set line [format "%-9s %-7s" $group $direction]
      foreach flat [dict get $expected [list $group $direction]] model [list $setup $hold] check {setup hold} {
        if {$flat eq "none" || $model eq "none"} {
          append line [format " %9s %9s %7s" $flat $model -]
          if {$flat ne $model} {
            fail "$group $direction $check: slack $flat flat, $model with the model"
          }
          continue
        }
        set difference [expr {$model - $flat}]
        append line [format " %9.4f %9.4f %7.4f" $flat $model $difference]
        if {abs($difference) > $margin} {
          fail [format "%s %s %s: the model is %.1f ps off the flat timing" $group $direction $check [expr {$difference * 1000}]]
        }
      }
      puts $line
    }
    dict for {key slacks} $expected {
      if {![dict exists $found $key]} {
        fail "$key: no timing with the model"
      }
    }
    puts "$corner: [dict size $found] port groups against the flat timing, margin $::env(HANDOFF_MARGIN_PS) ps"
  }

  period {
    # The flat figure is the timer's own least period of the clock: setup and recovery of its register and
    # macro paths, ports left out, a path between opposite edges at twice its slack, under the SDC that the
    # model was written from. The model writer sweeps the slew at the clock pin over the index of that
    # pin's tables and keeps the worst, so the flat figure is the worst over the same slews.
    set corner $::env(HANDOFF_CORNER)
    set margin [expr {$::env(HANDOFF_MARGIN_PS) / 1000.0}]
    set model_pins [model_clock_pins $::env(HANDOFF_MODEL)]
    read_db $::env(LAYOUT)
    read_corner_libraries $corner
    read_sdc $::env(HANDOFF_SDC)
    read_spef $::env(HANDOFF_PARASITICS)

    set clocks 0
    foreach clock [all_clocks] {
      set name [get_full_name $clock]
      set port [get_full_name [lindex [get_property $clock sources] 0]]
      if {![dict exists $model_pins $port]} {
        fail "$port: no minimum_period in the model"
        continue
      }
      lassign [dict get $model_pins $port] model slews
      if {[llength $slews] < 2} {
        fail "$port: no slews of the clock pin in the model"
        continue
      }
      set flat none
      foreach slew $slews {
        set_input_transition $slew [get_ports $port]
        set least [sta::time_sta_ui [sta::find_clk_min_period $clock 0]]
        if {$flat eq "none"} {
          set sharp [list $least $slew]
        }
        if {$flat eq "none" || $least > [lindex $flat 0]} {
          set flat [list $least $slew]
        }
      }
      set_input_transition 0 [get_ports $port]
      lassign $flat flat slew
      if {$flat <= 0} {
        fail "$name: no register path in the flat timing"
        continue
      }
      incr clocks
      set difference [expr {$model - $flat}]
      puts [format "%s least period of %-5s flat %8.4f ns at a slew of %.3f ns (%.4f ns at %.3f ns), model %8.4f ns,\
        diff %7.4f ns" $corner $name $flat $slew {*}$sharp $model $difference]
      if {abs($difference) > $margin} {
        fail [format "%s least period: the model's %.4f ns is %.1f ps off the flat timing's %.4f ns" \
          $name $model [expr {$difference * 1000}] $flat]
      }
    }
    puts "$corner: least periods of $clocks clocks against the flat timing, margin $::env(HANDOFF_MARGIN_PS) ps"
  }

  default {
    error "unknown check $step"
  }
}

# the failures again after the long reports, so that the end of the log shows them
if {[llength $failures]} {
  foreach message [lrange $failures 0 9] {
    puts "FAIL $message"
  }
  puts "handoff check $step: [llength $failures] failures"
  exit 1
}
puts "handoff check $step passed"
