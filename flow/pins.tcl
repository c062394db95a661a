source flow/settings.tcl
source flow/common.tcl
load_stage macros

source flow/regions.tcl
set block [ord::get_db_block]
set die [$block getDieArea]
set die_top [microns [$die yMax]]
set die_right [microns [$die xMax]]
lassign [box_microns [$block getCoreArea]] core_left core_bottom core_right core_top
lassign [macro_rows] weights band tables
lassign $band band_left band_bottom band_right band_top

# gap mouths of a row, between its macros and at the core edges where a macro stands off them
proc gap_centers {row} {
  global weights tables core_left core_right bank_gap macro_halo
  set edges {}
  dict for {head info} $weights {
    if {[lindex $info 0] eq $row} {
      lappend edges [list [lindex $info 1] [lindex $info 3]]
    }
  }
  foreach info $tables {
    if {[lindex $info 1] eq $row} {
      lappend edges [list [lindex $info 2] [lindex $info 4]]
    }
  }
  set edges [lsort -real -index 0 $edges]
  set centers {}
  if {[lindex $edges 0 0] - $core_left >= $bank_gap} {
    lappend centers [expr {($core_left + [lindex $edges 0 0]) / 2.0}]
  }
  for {set i 1} {$i < [llength $edges]} {incr i} {
    set left [lindex $edges [expr {$i - 1}] 1]
    set right [lindex $edges $i 0]
    if {$right - $left > 2 * $macro_halo + 1.0} {
      lappend centers [expr {($left + $right) / 2.0}]
    }
  }
  if {$core_right - [lindex $edges end 1] >= $bank_gap} {
    lappend centers [expr {([lindex $edges end 1] + $core_right) / 2.0}]
  }
  return $centers
}

proc head_center_x {head} {
  global weights
  lassign [dict get $weights $head] row left bottom right
  return [expr {($left + $right) / 2.0}]
}

proc nearest {value candidates} {
  set best 0
  for {set i 1} {$i < [llength $candidates]} {incr i} {
    if {abs([lindex $candidates $i] - $value) < abs([lindex $candidates $best] - $value)} {
      set best $i
    }
  }
  return $best
}

proc port_bits {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

# North and south pins alternate between the vertical layers, each layer at the pin pitch.
proc place_group {names edge center} {
  global pin_pitch pin_layers_vertical pin_layer_horizontal pin_tracks die_top die_right
  set count [llength $names]
  if {$edge in {north south}} {
    set layers $pin_layers_vertical
    set pitch [expr {$pin_pitch / [llength $layers]}]
  } else {
    set layers [list $pin_layer_horizontal]
    set pitch [expr {$pin_pitch * 0.74}]
  }
  set start [expr {$center - ($count - 1) * $pitch / 2.0}]
  set i 0
  foreach name $names {
    set layer [lindex $layers [expr {$i % [llength $layers]}]]
    lassign [dict get $pin_tracks $layer] offset track_pitch
    set along [snap [expr {$start + $i * $pitch}] $offset $track_pitch]
    switch $edge {
      north {set location [list $along $die_top]}
      south {set location [list $along 0]}
      west {set location [list 0 $along]}
      east {set location [list $die_right $along]}
    }
    set size [expr {$edge in {north south} ? {0.3 2.0} : {2.0 0.3}}]
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr i
  }
}

proc snap {value offset pitch} {
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

# Tuning words go north and bins south, each head's at the mouth nearest its RAM that has room, so
# that the heads are spread evenly over the gaps.
foreach edge {north south} row {north south} ports {{tune_strobe tune_word} {bin_valid bin_last bin_count}} {
  set centers [gap_centers $row]
  set groups {}
  set taken {}
  set order [lsort -real -index 1 [lmap head [dict keys $weights] {list $head [head_center_x $head]}]]
  foreach entry $order {
    set head [lindex $entry 0]
    set names {}
    foreach port $ports {
      if {$port in {tune_word}} {
        set width 32
      } elseif {$port in {bin_count}} {
        set width 8
      } else {
        set width 1
      }
      for {set bit [expr {$head * $width}]} {$bit < ($head + 1) * $width} {incr bit} {
        if {$width == 1} {
          lappend names "$port\[$head\]"
        } else {
          lappend names "$port\[$bit\]"
        }
      }
    }
    set room [expr {([dict size $weights] + [llength $centers] - 1) / [llength $centers]}]
    set free {}
    foreach center $centers {
      lappend free [expr {[llength [lsearch -all -exact $taken $center]] < $room ? $center : 1e9}]
    }
    set gap [nearest [head_center_x $head] $free]
    lappend taken [lindex $centers $gap]
    dict lappend groups $gap [list [head_center_x $head] $names]
  }
  dict for {gap members} $groups {
    set members [lsort -real -index 0 $members]
    set total 0
    foreach member $members {
      incr total [llength [lindex $member 1]]
    }
    set pitch [expr {$pin_pitch / [llength $pin_layers_vertical]}]
    set start [expr {[lindex $centers $gap] - $total * $pitch / 2.0}]
    foreach member $members {
      set count [llength [lindex $member 1]]
      place_group [lindex $member 1] $edge [expr {$start + ($count - 1) * $pitch / 2.0}]
      set start [expr {$start + $count * $pitch}]
    }
  }
}

# groups stacked down an edge of the band between the rows
proc stack_groups {edge groups} {
  global band_bottom band_top pin_pitch
  set pitch [expr {$pin_pitch * 0.74}]
  set total 0
  foreach names $groups {
    incr total [llength $names]
  }
  set spare [expr {($band_top - $band_bottom) - $total * $pitch}]
  if {$spare < 0} {
    error "$total pins do not fit on the $edge edge of the band"
  }
  set space [expr {$spare / ([llength $groups] + 1)}]
  set top [expr {$band_top - $space}]
  foreach names $groups {
    set height [expr {[llength $names] * $pitch}]
    place_group $names $edge [expr {$top - $height / 2.0}]
    set top [expr {$top - $height - $space}]
  }
}

# west: raw_in by the west stage, then apb and clocks, then scan; east: raw_out, then the result stream
stack_groups west [list [concat raw_in_valid [port_bits raw_in_data*]] \
  [concat clk rst_n pclk presetn [port_bits apb_*]] \
  [concat scan_en test_mode [port_bits scan_in*] [port_bits scan_out*]]]
stack_groups east [list [concat raw_out_valid [port_bits raw_out_data*]] [port_bits res_*]]

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "pins without a place: $unplaced"
}

save_stage pins
