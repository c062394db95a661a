source flow/settings.tcl
source flow/common.tcl
load_stage macros

set block [ord::get_db_block]
set die [$block getDieArea]
set die_top [microns [$die yMax]]
set die_right [microns [$die xMax]]
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_center_x [expr {[microns [expr {[$core xMin] + [$core xMax]}]] / 2.0}]
set third [expr {[microns [expr {[$core yMax] - [$core yMin]}]] / 3.0}]
set core_bottom [microns [$core yMin]]

# macros by row
set rows {south {} middle {} north {}}
set head_macro {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set left [microns [$box xMin]]
  set right [microns [$box xMax]]
  set center_y [expr {[microns [expr {[$box yMin] + [$box yMax]}]] / 2.0 - $core_bottom}]
  set row [lindex {south middle north} [expr {min(2, int($center_y / $third))}]]
  dict lappend rows $row [list $left $right]
  if {[[$inst getMaster] getName] eq $weight_macro && [regexp $head_pattern [$inst getName] -> head]} {
    dict set head_macro $head [list $row $left $right [microns [$box yMin]] [microns [$box yMax]]]
  }
}

# gap mouths of a row, the west strip first
proc gap_centers {row} {
  global rows core_left
  set edges [lsort -real -index 0 [dict get $rows $row]]
  set centers [list [expr {($core_left + [lindex $edges 0 0]) / 2.0}]]
  for {set i 1} {$i < [llength $edges]} {incr i} {
    lappend centers [expr {([lindex $edges [expr {$i - 1}] 1] + [lindex $edges $i 0]) / 2.0}]
  }
  return $centers
}

# a head's logic lies under its macro, or beside it in the channel for the middle row
proc head_center_x {head} {
  global head_macro middle_channel core_center_x
  lassign [dict get $head_macro $head] row left right
  if {$row ne "middle"} {
    return [expr {($left + $right) / 2.0}]
  }
  if {($left + $right) / 2.0 < $core_center_x} {
    return [expr {$right + $middle_channel / 2.0}]
  }
  return [expr {$left - $middle_channel / 2.0}]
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

proc place_group {names edge center} {
  global pin_pitch pin_layer_vertical pin_layer_horizontal die_top die_right
  set count [llength $names]
  if {$edge in {north south}} {
    set pitch $pin_pitch
    set layer $pin_layer_vertical
    set size {0.28 2.0}
  } else {
    set pitch [expr {$pin_pitch * 0.74}]
    set layer $pin_layer_horizontal
    set size {2.0 0.3}
  }
  set start [expr {$center - ($count - 1) * $pitch / 2.0}]
  set i 0
  foreach name $names {
    set along [expr {$start + $i * $pitch}]
    switch $edge {
      north {set location [list [snap $along 0.23 0.46] $die_top]}
      south {set location [list [snap $along 0.23 0.46] 0]}
      west {set location [list 0 [snap $along 0.34 0.68]]}
      east {set location [list $die_right [snap $along 0.34 0.68]]}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr i
  }
}

proc snap {value offset pitch} {
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

# tuning words north, bins south, each at the mouth nearest its head
foreach edge {north south} row {north south} ports {{tune_strobe tune_word} {bin_valid bin_last bin_count}} {
  set centers [gap_centers $row]
  set groups {}
  for {set head 0} {$head < $heads} {incr head} {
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
    dict lappend groups [nearest [head_center_x $head] $centers] [list [head_center_x $head] $names]
  }
  dict for {gap members} $groups {
    set members [lsort -real -index 0 $members]
    set total 0
    foreach member $members {
      incr total [llength [lindex $member 1]]
    }
    set start [expr {[lindex $centers $gap] - $total * $pin_pitch / 2.0}]
    foreach member $members {
      set count [llength [lindex $member 1]]
      place_group [lindex $member 1] $edge [expr {$start + ($count - 1) * $pin_pitch / 2.0}]
      set start [expr {$start + $count * $pin_pitch}]
    }
  }
}

# bands between the rows
proc row_span {row} {
  global head_macro
  set bottom 1e9
  set top -1e9
  dict for {head info} $head_macro {
    if {[lindex $info 0] eq $row} {
      set bottom [expr {min($bottom, [lindex $info 3])}]
      set top [expr {max($top, [lindex $info 4])}]
    }
  }
  return [list $bottom $top]
}
set south_band [expr {([lindex [row_span south] 1] + [lindex [row_span middle] 0]) / 2.0}]
set north_band [expr {([lindex [row_span middle] 1] + [lindex [row_span north] 0]) / 2.0}]
set middle_row [expr {([lindex [row_span middle] 0] + [lindex [row_span middle] 1]) / 2.0}]

# west: apb and clocks by the south band, scan beside the middle row, raw_in by the north band
place_group [concat clk rst_n pclk presetn [port_bits apb_*]] west $south_band
place_group [concat scan_en test_mode [port_bits scan_in*] [port_bits scan_out*]] west $middle_row
place_group [concat raw_in_valid [port_bits raw_in_data*]] west $north_band

# east: result stream by the south band, raw_out by the north band
place_group [concat [port_bits res_*]] east $south_band
place_group [concat raw_out_valid [port_bits raw_out_data*]] east $north_band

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
