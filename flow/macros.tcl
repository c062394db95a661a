source flow/settings.tcl
source flow/common.tcl
load_stage floorplan

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}
lassign [master_size $weight_macro] weight_width weight_height
lassign [master_size $table_macro] table_width table_height

# top edges on the routing grid
proc top_at_or_below {y} {
  global macro_grid_pitch macro_grid_offset
  return [expr {floor(($y - $macro_grid_offset) / $macro_grid_pitch) * $macro_grid_pitch + $macro_grid_offset}]
}
proc top_at_or_above {y} {
  global macro_grid_pitch macro_grid_offset
  return [expr {ceil(($y - $macro_grid_offset) / $macro_grid_pitch) * $macro_grid_pitch + $macro_grid_offset}]
}
proc on_site {x} {
  global core_left site_width
  return [expr {$core_left + round(($x - $core_left) / $site_width) * $site_width}]
}

# rows of macros
set south_weight_top [top_at_or_above [expr {$core_bottom + $weight_height}]]
set south_table_top [top_at_or_above [expr {$core_bottom + $table_height}]]
set north_top [top_at_or_below [expr {$core_top - $north_strip}]]
set north_weight_bottom [expr {$north_top - $weight_height}]
set middle_center [expr {($south_weight_top + $north_weight_bottom) / 2.0}]
set middle_weight_top [top_at_or_below [expr {$middle_center + $weight_height / 2.0}]]
set middle_table_top [top_at_or_below [expr {$middle_weight_top - $weight_height + $table_height}]]

set row_width [expr {4 * $weight_width + $table_width}]
set row_gap [expr {($core_right - $core_left - $west_strip - $row_width) / 4.0}]
set slot_x {}
set x [expr {$core_left + $west_strip}]
foreach slot {0 1 T 2 3} width [list $weight_width $weight_width $table_width $weight_width $weight_width] {
  dict set slot_x $slot [on_site $x]
  set x [expr {$x + $width + $row_gap}]
}

# slot name -> x, bottom, orientation
set slots {}
foreach index {0 1 2 3} {
  dict set slots S$index [list [dict get $slot_x $index] [expr {$south_weight_top - $weight_height}] MX]
  dict set slots N$index [list [dict get $slot_x $index] $north_weight_bottom R0]
}
dict set slots T3 [list [dict get $slot_x T] [expr {$south_table_top - $table_height}] MX]
dict set slots T2 [list [dict get $slot_x T] [expr {$north_top - $table_height}] R0]
set middle_weight_bottom [expr {$middle_weight_top - $weight_height}]
set middle_table_bottom [expr {$middle_table_top - $table_height}]
set west_x [on_site [expr {$core_left + $west_strip}]]
set east_x [expr {$core_left + floor(($core_right - $weight_width - $core_left) / $site_width) * $site_width}]
dict set slots MW [list $west_x $middle_weight_bottom [dict get $middle_orient MW]]
dict set slots ME [list $east_x $middle_weight_bottom [dict get $middle_orient ME]]
dict set slots T0 [list [on_site [expr {$west_x + $weight_width + $middle_channel}]] $middle_table_bottom R0]
dict set slots T1 [list [on_site [expr {$east_x - $middle_channel - $table_width}]] $middle_table_bottom R0]

# weight RAMs by head, in ring order
if {[llength $head_slots] != $heads} {
  error "the floorplan has [llength $head_slots] head slots for $heads heads"
}
set placed 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq $weight_macro} {
    if {![regexp $head_pattern $name -> head]} {
      error "weight RAM $name names no head"
    }
    set slot [lindex $head_slots $head]
  } elseif {$master eq $table_macro} {
    set slot ""
    foreach {role pattern table_slot} $table_roles {
      if {[regexp -nocase $pattern $name]} {
        set slot $table_slot
      }
    }
    if {$slot eq ""} {
      error "table RAM $name has no role"
    }
  } else {
    continue
  }
  lassign [dict get $slots $slot] x y orient
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
  puts [format "macro %-4s %-9s (%8.2f %8.2f) %s" $slot $orient $x $y $name]
  incr placed
}
if {$placed != $heads + 4} {
  error "placed $placed macros, expected [expr {$heads + 4}]"
}

# rows, halos and taps
tapcell -distance 14 -tapcell_master $tap_cell -halo_width_x $macro_halo -halo_width_y $macro_halo

# keep the row gaps free for bins and tuning words
foreach row {S N} table_slot {T3 T2} {
  set edges {}
  foreach slot [list ${row}0 ${row}1 $table_slot ${row}2 ${row}3] width [list $weight_width $weight_width $table_width $weight_width $weight_width] {
    lassign [dict get $slots $slot] x y
    lappend edges [list $x [expr {$x + $width}]]
  }
  lassign [dict get $slots ${row}0] x row_bottom
  set row_top [expr {$row_bottom + $weight_height}]
  for {set i 0} {$i < 4} {incr i} {
    set gap_left [expr {[lindex $edges $i 1] + $macro_halo}]
    set gap_right [expr {[lindex $edges [expr {$i + 1}] 0] - $macro_halo}]
    set blockage [odb::dbBlockage_create $block [dbu $gap_left] [dbu $row_bottom] [dbu $gap_right] [dbu $row_top]]
    $blockage setSoft
  }
}

save_stage macros
