proc box_microns {box} {
  set scale [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  return [list [expr {[$box xMin] / $scale}] [expr {[$box yMin] / $scale}] [expr {[$box xMax] / $scale}] [expr {[$box yMax] / $scale}]]
}

# weight RAMs by head with their row, and the extent of the middle row
proc macro_rows {} {
  global weight_macro head_pattern
  set block [ord::get_db_block]
  lassign [box_microns [$block getCoreArea]] core_left core_bottom core_right core_top
  set center_y [expr {($core_bottom + $core_top) / 2.0}]
  set weights {}
  set middle {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [box_microns [$inst getBBox]]
    if {[[$inst getMaster] getName] eq $weight_macro && [regexp $head_pattern [$inst getName] -> head]} {
      set row [expr {[lindex $box 1] + [lindex $box 3] > 2 * $center_y ? "north" : "south"}]
      dict set weights $head [concat $row $box]
    } else {
      lappend middle $box
    }
  }
  set left [tcl::mathfunc::min {*}[lmap box $middle {lindex $box 0}]]
  set bottom [tcl::mathfunc::min {*}[lmap box $middle {lindex $box 1}]]
  set right [tcl::mathfunc::max {*}[lmap box $middle {lindex $box 2}]]
  set top [tcl::mathfunc::max {*}[lmap box $middle {lindex $box 3}]]
  return [list $weights [list $left $bottom $right $top]]
}

# A head's region is its column of the row, from the core edge to the middle row, less its RAM
# and halo: the band in front of the RAM's port 0 edge and the gaps on either side of it.
proc head_regions {} {
  global macro_halo
  lassign [box_microns [[ord::get_db_block] getCoreArea]] core_left core_bottom core_right core_top
  lassign [macro_rows] weights middle
  lassign $middle middle_left middle_bottom middle_right middle_top
  set counts {north 0 south 0}
  dict for {head info} $weights {
    dict incr counts [lindex $info 0]
  }
  set regions {}
  dict for {head info} $weights {
    lassign $info row left bottom right top
    set column [expr {($core_right - $core_left) / [dict get $counts $row]}]
    set index [expr {int((($left + $right) / 2.0 - $core_left) / $column)}]
    set x1 [expr {$core_left + $index * $column}]
    set x2 [expr {$core_left + ($index + 1) * $column}]
    if {$row eq "north"} {
      set band [list $x1 [expr {$middle_top + $macro_halo}] $x2 [expr {$bottom - $macro_halo}]]
      set side_bottom [expr {$bottom - $macro_halo}]
      set side_top $core_top
    } else {
      set band [list $x1 [expr {$top + $macro_halo}] $x2 [expr {$middle_bottom - $macro_halo}]]
      set side_bottom $core_bottom
      set side_top [expr {$top + $macro_halo}]
    }
    set boxes [list $band]
    if {$left - $macro_halo > $x1} {
      lappend boxes [list $x1 $side_bottom [expr {$left - $macro_halo}] $side_top]
    }
    if {$right + $macro_halo < $x2} {
      lappend boxes [list [expr {$right + $macro_halo}] $side_bottom $x2 $side_top]
    }
    dict set regions $head $boxes
  }
  return $regions
}

# pass-through stages at the west and east ends of the middle row, next to their pins
proc passthrough_regions {} {
  global passthrough_strip
  lassign [box_microns [[ord::get_db_block] getCoreArea]] core_left core_bottom core_right core_top
  lassign [lindex [macro_rows] 1] middle_left middle_bottom middle_right middle_top
  return [list west [list $core_left $middle_bottom [expr {$core_left + $passthrough_strip}] $middle_top] \
    east [list [expr {$core_right - $passthrough_strip}] $middle_bottom $core_right $middle_top]]
}

# Synthesis keeps the hierarchy only in register names, so the logic between registers is given
# to the head that most of its neighbours on small nets belong to.
proc head_members {} {
  global head_pattern
  set block [ord::get_db_block]
  set label {}
  set open {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      continue
    }
    set name [$inst getName]
    if {[regexp $head_pattern $name -> head]} {
      dict set label $inst $head
    } elseif {[regexp {^\\?_[0-9]+_$} $name] || [string match rebuffer* $name] || [string match split* $name]} {
      lappend open $inst
    } else {
      dict set label $inst shared
    }
  }
  for {set round 0} {$round < 6 && [llength $open]} {incr round} {
    set still_open {}
    set found {}
    foreach inst $open {
      set votes {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} {
          continue
        }
        set pins [$net getITerms]
        if {[llength $pins] > 24} {
          continue
        }
        foreach other $pins {
          set neighbour [$other getInst]
          if {$neighbour ne $inst && [dict exists $label $neighbour]} {
            dict incr votes [dict get $label $neighbour]
          }
        }
      }
      set best ""
      set best_count 0
      set total 0
      dict for {head count} $votes {
        incr total $count
        if {$count > $best_count} {
          set best $head
          set best_count $count
        }
      }
      if {$best ne "" && $best_count * 3 >= $total * 2} {
        lappend found $inst $best
      } else {
        lappend still_open $inst
      }
    }
    foreach {inst head} $found {
      dict set label $inst $head
    }
    set open $still_open
  }
  set members {}
  dict for {inst head} $label {
    if {$head ne "shared"} {
      dict lappend members $head $inst
    }
  }
  return $members
}
