proc box_microns {box} {
  set scale [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  return [list [expr {[$box xMin] / $scale}] [expr {[$box yMin] / $scale}] [expr {[$box xMax] / $scale}] [expr {[$box yMax] / $scale}]]
}

# weight RAMs by head with their row, table banks with theirs, and the band between the rows
proc macro_rows {} {
  global weight_macro head_pattern macro_halo
  set block [ord::get_db_block]
  lassign [box_microns [$block getCoreArea]] core_left core_bottom core_right core_top
  set center_y [expr {($core_bottom + $core_top) / 2.0}]
  set weights {}
  set tables {}
  set band_bottom $core_bottom
  set band_top $core_top
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [box_microns [$inst getBBox]]
    lassign $box left bottom right top
    set row [expr {$bottom + $top > 2 * $center_y ? "north" : "south"}]
    if {$row eq "north"} {
      set band_top [expr {min($band_top, $bottom - $macro_halo)}]
    } else {
      set band_bottom [expr {max($band_bottom, $top + $macro_halo)}]
    }
    if {[[$inst getMaster] getName] eq $weight_macro && [regexp $head_pattern [$inst getName] -> head]} {
      dict set weights $head [concat $row $box]
    } else {
      lappend tables [concat [list [$inst getName] $row] $box]
    }
  }
  return [list $weights [list $core_left $band_bottom $core_right $band_top] $tables]
}

proc region_boxes {name} {
  set region [[ord::get_db_block] findRegion $name]
  if {$region eq "NULL"} {
    error "no region $name"
  }
  set boxes {}
  foreach box [$region getBoundaries] {
    lappend boxes [box_microns $box]
  }
  return $boxes
}

# head regions and pass-through strips, as the macro stage drew them
proc head_regions {} {
  set regions {}
  foreach region [[ord::get_db_block] getRegions] {
    if {[regexp {^head_([0-9]+)$} [$region getName] -> head]} {
      dict set regions $head [region_boxes [$region getName]]
    }
  }
  return [lsort -integer -stride 2 -index 0 $regions]
}

proc passthrough_regions {} {
  return [list west [lindex [region_boxes passthrough_west] 0] east [lindex [region_boxes passthrough_east] 0]]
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
