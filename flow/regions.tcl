# head regions: the band in front of each macro's port 0 edge, or the channel beside a middle macro
proc head_regions {} {
  global weight_macro head_pattern macro_halo
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_left [expr {[$core xMin] / 1000.0}]
  set core_right [expr {[$core xMax] / 1000.0}]
  set core_bottom [expr {[$core yMin] / 1000.0}]
  set third [expr {([$core yMax] - [$core yMin]) / 3000.0}]

  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set entry [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}] $inst]
    set row [lindex {south middle north} [expr {min(2, int((([$box yMin] + [$box yMax]) / 2000.0 - $core_bottom) / $third))}]]
    dict lappend macros $row $entry
  }
  set middle [lsort -real -index 0 [dict get $macros middle]]
  set middle_bottom [tcl::mathfunc::min {*}[lmap entry $middle {lindex $entry 1}]]
  set middle_top [tcl::mathfunc::max {*}[lmap entry $middle {lindex $entry 3}]]

  set regions {}
  foreach row {south north middle} {
    set entries [lsort -real -index 0 [dict get $macros $row]]
    for {set i 0} {$i < [llength $entries]} {incr i} {
      lassign [lindex $entries $i] left bottom right top inst
      if {[[$inst getMaster] getName] ne $weight_macro || ![regexp $head_pattern [$inst getName] -> head]} {
        continue
      }
      if {$row eq "middle"} {
        if {$i == 0} {
          set region [list [expr {$right + $macro_halo}] $bottom [expr {[lindex $entries 1 0] - $macro_halo}] $top]
        } else {
          set region [list [expr {[lindex $entries [expr {$i - 1}] 2] + $macro_halo}] $bottom [expr {$left - $macro_halo}] $top]
        }
      } else {
        set west [expr {$i == 0 ? $core_left : ($left + [lindex $entries [expr {$i - 1}] 2]) / 2.0}]
        set east [expr {$i == [llength $entries] - 1 ? $core_right : ($right + [lindex $entries [expr {$i + 1}] 0]) / 2.0}]
        if {$row eq "south"} {
          set region [list $west [expr {$top + $macro_halo}] $east [expr {$middle_bottom - $macro_halo}]]
        } else {
          set region [list $west [expr {$middle_top + $macro_halo}] $east [expr {$bottom - $macro_halo}]]
        }
      }
      dict set regions $head $region
    }
  }
  return $regions
}
