source flow/settings.tcl
source flow/common.tcl
load_stage floorplan

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
set core_width [expr {$core_right - $core_left}]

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

# macros by head and by table role
set weights {}
set tables {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq $weight_macro} {
    if {![regexp $head_pattern $name -> head]} {
      error "weight RAM $name names no head"
    }
    dict set weights $head $inst
  } elseif {$master eq $table_macro} {
    set role ""
    foreach {table_role pattern} $table_roles {
      if {[regexp -nocase $pattern $name]} {
        set role $table_role
      }
    }
    if {$role eq "" || [dict exists $tables $role]} {
      error "table RAM $name has no role of its own"
    }
    dict set tables $role $inst
  }
}
set heads [dict size $weights]
if {[info exists ::env(HEADS)] && $::env(HEADS) != $heads} {
  error "the netlist has $heads weight RAMs, HEADS is $::env(HEADS)"
}
if {[dict size $tables] != [llength $table_roles] / 2} {
  error "found [dict size $tables] table RAMs"
}
set north_count [expr {($heads + 1) / 2}]
set south_count [expr {$heads - $north_count}]
set north_column [expr {$core_width / $north_count}]
set south_column [expr {$core_width / $south_count}]
if {$north_column < $weight_width + 2 * $macro_halo + $bank_gap} {
  error "$north_count weight RAMs do not fit in a row of $core_width um"
}

# middle row: table banks with the shared unit between the pseudo-inverse banks, pins towards the taller north band
set middle_width 0.0
set previous ""
foreach item $middle_order {
  if {$item eq "shared"} {
    set middle_width [expr {$middle_width + $shared_channel}]
  } else {
    if {$previous ni {"" shared}} {
      set middle_width [expr {$middle_width + $bank_gap}]
    }
    set middle_width [expr {$middle_width + $table_width}]
  }
  set previous $item
}
set middle_start [expr {$core_left + ($core_width - $middle_width) / 2.0}]

# The middle row sits where the north and south head columns get the same free area, so
# the head regions of both rows have one density budget.
set occupied [expr {($weight_width + 2 * $macro_halo) * ($weight_height + $macro_halo)}]
set balance [expr {($north_column * ($core_top - $table_height - $macro_halo) + $south_column * ($core_bottom + $macro_halo)) / ($north_column + $south_column)}]
set middle_top [top_at_or_below [expr {$balance + $table_height}]]
set middle_bottom [expr {$middle_top - $table_height}]
puts [format "middle row bottom %.2f um, head column free area north %.0f um2, south %.0f um2" $middle_bottom \
  [expr {$north_column * ($core_top - $middle_top - $macro_halo) - $occupied}] \
  [expr {$south_column * ($middle_bottom - $macro_halo - $core_bottom) - $occupied}]]

# ring order: west along the north row from the shared unit, east along the south row, back west in the north
set shared_center [expr {$middle_start + $table_width + $shared_channel / 2.0}]
set first 0
for {set column 0} {$column < $north_count} {incr column} {
  if {$core_left + ($column + 0.5) * $north_column < $shared_center} {
    set first $column
  }
}
set ring {}
for {set column $first} {$column >= 0} {incr column -1} {
  lappend ring [list north $column]
}
for {set column 0} {$column < $south_count} {incr column} {
  lappend ring [list south $column]
}
for {set column [expr {$north_count - 1}]} {$column > $first} {incr column -1} {
  lappend ring [list north $column]
}

proc place_macro {inst x y orient label} {
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
  puts [format "macro %-12s %-3s (%8.2f %8.2f) %s" $label $orient $x $y [$inst getName]]
}

# Each weight RAM stands at the east end of its column, with port 0's pins (bottom edge and the
# lower left edge, mirrored in the south row) towards its head's logic in the band and the west gap.
set north_bottom [expr {[top_at_or_below $core_top] - $weight_height}]
set south_bottom [expr {[top_at_or_above [expr {$core_bottom + $weight_height}]] - $weight_height}]
for {set head 0} {$head < $heads} {incr head} {
  if {![dict exists $weights $head]} {
    error "no weight RAM for head $head"
  }
  lassign [lindex $ring $head] row column
  if {$row eq "north"} {
    set x [on_site [expr {$core_left + ($column + 1) * $north_column - $bank_gap / 2.0 - $weight_width}]]
    place_macro [dict get $weights $head] $x $north_bottom R0 "head $head N$column"
  } else {
    set x [on_site [expr {$core_left + ($column + 1) * $south_column - $bank_gap / 2.0 - $weight_width}]]
    place_macro [dict get $weights $head] $x $south_bottom MX "head $head S$column"
  }
}

set x $middle_start
set previous ""
set narrow_gaps {}
foreach item $middle_order {
  if {$item eq "shared"} {
    set x [expr {$x + $shared_channel}]
  } else {
    if {$previous ni {"" shared}} {
      lappend narrow_gaps [list $x [expr {$x + $bank_gap}]]
      set x [expr {$x + $bank_gap}]
    }
    place_macro [dict get $tables $item] [on_site $x] $middle_bottom MX $item
    set x [expr {$x + $table_width}]
  }
  set previous $item
}

# rows, halos and taps
tapcell -distance 14 -tapcell_master $tap_cell -halo_width_x $macro_halo -halo_width_y $macro_halo

# narrow gaps between banks stay free for the routes that cross the middle row
foreach gap $narrow_gaps {
  lassign $gap left right
  set blockage [odb::dbBlockage_create $block [dbu [expr {$left + $macro_halo}]] [dbu $middle_bottom] \
    [dbu [expr {$right - $macro_halo}]] [dbu $middle_top]]
  $blockage setSoft
}

save_stage macros
