source flow/settings.tcl
source flow/common.tcl
source flow/regions.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(LAYOUT)
set block [ord::get_db_block]
lassign [box_microns [$block getCoreArea]] core_left core_bottom core_right core_top
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]

# macros with their halos inside the core, and standard cells without taps
set macro_area 0.0
set cell_area 0.0
set cell_areas {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lassign [box_microns [$inst getBBox]] x1 y1 x2 y2
    set x1 [expr {max($core_left, $x1 - $macro_halo)}]
    set y1 [expr {max($core_bottom, $y1 - $macro_halo)}]
    set x2 [expr {min($core_right, $x2 + $macro_halo)}]
    set y2 [expr {min($core_top, $y2 + $macro_halo)}]
    set macro_area [expr {$macro_area + ($x2 - $x1) * ($y2 - $y1)}]
    continue
  }
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  dict set cell_areas $inst $area
}
set free_area [expr {$core_area - $macro_area}]
set utilization [expr {$cell_area / $free_area}]
puts [format "core %.0f um2, macros with halos %.0f um2, free %.0f um2" $core_area $macro_area $free_area]
puts [format "standard cells %.0f um2, utilization %.1f%% (target %.0f%%)" $cell_area [expr {100 * $utilization}] [expr {100 * $target_utilization}]]

# each head's cells over its region
set members [head_members]
set worst 0.0
set head_total 0.0
dict for {head boxes} [head_regions] {
  set area 0.0
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    set area [expr {$area + ($x2 - $x1) * ($y2 - $y1)}]
  }
  set cells 0.0
  if {[dict exists $members $head]} {
    foreach inst [dict get $members $head] {
      set cells [expr {$cells + [dict get $cell_areas $inst]}]
    }
  }
  set head_total [expr {$head_total + $cells}]
  set density [expr {$cells / $area}]
  set worst [expr {max($worst, $density)}]
  puts [format "head %2d region %8.0f um2 in %d boxes, cells %8.0f um2, density %.1f%%" $head $area [llength $boxes] $cells [expr {100 * $density}]]
}
puts [format "cells outside the head regions %.0f um2" [expr {$cell_area - $head_total}]]
puts [format "utilization %.4f worst_head_density %.4f" $utilization $worst]
