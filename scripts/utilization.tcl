source flow/settings.tcl
source flow/regions.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(LAYOUT)
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1e6}]

# macros with their halos, and standard cells by head
set macro_area 0.0
set cell_area 0.0
set head_area {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + ([$box getDX] / 1000.0 + 2 * $macro_halo) * ([$box getDY] / 1000.0 + 2 * $macro_halo)}]
    continue
  }
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp $head_pattern [$inst getName] -> head]} {
    set previous [expr {[dict exists $head_area $head] ? [dict get $head_area $head] : 0.0}]
    dict set head_area $head [expr {$previous + $area}]
  }
}
set free_area [expr {$core_area - $macro_area}]
set utilization [expr {$cell_area / $free_area}]
puts [format "core %.0f um2, macros with halos %.0f um2, free %.0f um2" $core_area $macro_area $free_area]
puts [format "standard cells %.0f um2, utilization %.1f%% (target %.0f%%)" $cell_area [expr {100 * $utilization}] [expr {100 * $target_utilization}]]

set worst 0.0
dict for {head region} [head_regions] {
  lassign $region x1 y1 x2 y2
  set area [expr {($x2 - $x1) * ($y2 - $y1)}]
  set cells [expr {[dict exists $head_area $head] ? [dict get $head_area $head] : 0.0}]
  set density [expr {$cells / $area}]
  set worst [expr {max($worst, $density)}]
  puts [format "head %2d region (%7.1f %7.1f) (%7.1f %7.1f) %8.0f um2, cells %8.0f um2, density %.1f%%" $head $x1 $y1 $x2 $y2 $area $cells [expr {100 * $density}]]
}
puts [format "utilization %.4f worst_head_density %.4f" $utilization $worst]
