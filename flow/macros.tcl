source flow/settings.tcl
source flow/common.tcl
source flow/regions.tcl
load_stage floorplan

set block [ord::get_db_block]
lassign [box_microns [$block getCoreArea]] core_left core_bottom core_right core_top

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
set counts [dict create north [expr {($heads + 1) / 2}] south [expr {$heads / 2}]]
set gaps [dict create north [row_gap tune_ [expr {[dict get $counts north] + 2}]] \
  south [row_gap bin_ [expr {[dict get $counts south] + 2}]]]

# the band between the rows, less the strips at its ends
set north_top [top_at_or_below $core_top]
set south_top [top_at_or_above [expr {$core_bottom + $weight_height}]]
set band_bottom [expr {$south_top + $macro_halo}]
set band_top [expr {$north_top - $weight_height - $macro_halo}]
set inner_left [expr {$core_left + $end_strip}]
set inner_right [expr {$core_right - $end_strip}]
set inner_width [expr {$inner_right - $inner_left}]
set band_split [expr {$band_bottom + ($band_top - $band_bottom) * [dict get $counts south] / double($heads)}]

# The cells of no head, the shared unit among them, get a slot across the band at the same density
# as the heads, so its width is the band's width times their share of the cell area.
set head_area 0.0
set total_area 0.0
set members [head_members]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set total_area [expr {$total_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
dict for {head insts} $members {
  foreach inst $insts {
    set master [$inst getMaster]
    set head_area [expr {$head_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set shared_width [expr {$inner_width * ($total_area - $head_area) / $total_area}]
puts [format "band %.2f to %.2f um, split at %.2f um, shared slot %.2f um wide (%.1f%% of the cells)" \
  $band_bottom $band_top $band_split $shared_width [expr {100 * ($total_area - $head_area) / $total_area}]]

# Head slots fill each half of the band, half of them west of the shared slot.
set slots {}
set shared_slot {}
foreach row {north south} {
  set count [dict get $counts $row]
  set west [expr {($count + 1) / 2}]
  set slot_width [expr {($inner_width - $shared_width) / $count}]
  if {$row eq "north"} {
    set y1 $band_split
    set y2 $band_top
  } else {
    set y1 $band_bottom
    set y2 $band_split
  }
  for {set index 0} {$index < $count} {incr index} {
    set x1 [expr {$inner_left + $index * $slot_width + ($index >= $west ? $shared_width : 0)}]
    dict set slots $row $index [list $x1 $y1 [expr {$x1 + $slot_width}] $y2]
  }
  set x1 [expr {$inner_left + $west * $slot_width}]
  dict set shared_slot $row [list $x1 $y1 [expr {$x1 + $shared_width}] $y2]
}

# ring order: west along the north half from the shared slot, east along the south half, back west in the north
set north_count [dict get $counts north]
set north_west [expr {($north_count + 1) / 2}]
set ring {}
for {set index [expr {$north_west - 1}]} {$index >= 0} {incr index -1} {
  lappend ring [list north $index]
}
for {set index 0} {$index < [dict get $counts south]} {incr index} {
  lappend ring [list south $index]
}
for {set index [expr {$north_count - 1}]} {$index >= $north_west} {incr index -1} {
  lappend ring [list north $index]
}

proc make_region {name boxes} {
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    odb::dbBox_create $region [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
    puts [format "region %-18s (%8.2f %8.2f) (%8.2f %8.2f)" $name $x1 $y1 $x2 $y2]
  }
}

# Head regions stay empty. They set the RAM positions and the density budget, and placement is
# left free, because a region with cells is closed to every other cell.
set head_of_slot {}
for {set head 0} {$head < $heads} {incr head} {
  if {![dict exists $weights $head]} {
    error "no weight RAM for head $head"
  }
  lassign [lindex $ring $head] row index
  dict set head_of_slot $row $index $head
  make_region head_$head [list [dict get $slots $row $index]]
}

# The pass-through stages take the top third of the end strips, beside the raw_in and raw_out pins.
# The rest of the strips stays outside every region for the bridge, the stream and the port cells,
# which would otherwise end up in the row gaps.
set passthrough_bottom [expr {$band_top - ($band_top - $band_bottom) / 3.0}]
make_region passthrough_west [list [list $core_left $passthrough_bottom $inner_left $band_top]]
make_region passthrough_east [list [list $inner_right $passthrough_bottom $core_right $band_top]]

# Each row runs west to east: the heads west of the shared slot, the pseudo-inverse bank over the
# slot, the other heads, and the snapshot bank at the east edge where the result stream leaves.
# A macro aims at the middle of its slot, and the row is then packed to its gap. Every macro keeps
# a gap on its west side, where port 0 has its left-edge pins.
foreach row {north south} pinverse {pinverse_0 pinverse_1} snapshot {snapshot_0 snapshot_1} {
  set count [dict get $counts $row]
  set west [expr {($count + 1) / 2}]
  set items {}
  for {set index 0} {$index < $count} {incr index} {
    if {$index == $west} {
      lassign [dict get $shared_slot $row] x1 y1 x2
      lappend items [list [dict get $tables $pinverse] $table_width [expr {($x1 + $x2 - $table_width) / 2.0}] $pinverse]
    }
    set head [dict get $head_of_slot $row $index]
    lassign [dict get $slots $row $index] x1 y1 x2
    lappend items [list [dict get $weights $head] $weight_width [expr {($x1 + $x2 - $weight_width) / 2.0}] \
      "head $head [string toupper [string index $row 0]]$index"]
  }
  lappend items [list [dict get $tables $snapshot] $table_width [expr {$core_right - $table_width}] $snapshot]

  set gap [dict get $gaps $row]
  set positions {}
  set limit [expr {$core_left + $gap}]
  foreach item $items {
    set x [expr {max([lindex $item 2], $limit)}]
    lappend positions $x
    set limit [expr {$x + [lindex $item 1] + $gap}]
  }
  set limit $core_right
  for {set i [expr {[llength $items] - 1}]} {$i >= 0} {incr i -1} {
    set width [lindex $items $i 1]
    set x [expr {min([lindex $positions $i], $limit - $width)}]
    if {$core_right - $x - $width < $gap} {
      set x [expr {$core_right - $width}]
    }
    lset positions $i $x
    set limit [expr {$x - $gap}]
  }
  if {[lindex $positions 0] < $core_left + $gap - 0.001} {
    error "the $row row needs [format %.2f [expr {$core_left + $gap - [lindex $positions 0]}]] um more core width"
  }

  set previous_right [expr {$core_left - $macro_halo}]
  foreach item $items x $positions {
    lassign $item inst width ideal label
    set x [on_site $x]
    set master_height [expr {$width == $weight_width ? $weight_height : $table_height}]
    if {$row eq "north"} {
      set y [expr {$north_top - $master_height}]
      set orient R0
    } else {
      set y [expr {[top_at_or_above [expr {$core_bottom + $master_height}]] - $master_height}]
      set orient MX
    }
    $inst setOrient $orient
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
    puts [format "macro %-12s %-3s (%8.2f %8.2f) %s" $label $orient $x $y [$inst getName]]

    # The gap west of each macro stays free for the routes to its left-edge pins, to the pins on the
    # die edge and across the row.
    if {$row eq "north"} {
      set blockage [odb::dbBlockage_create $block [dbu [expr {$previous_right + $macro_halo}]] \
        [dbu [expr {$band_top + $macro_halo}]] [dbu [expr {$x - $macro_halo}]] [dbu $core_top]]
    } else {
      set blockage [odb::dbBlockage_create $block [dbu [expr {$previous_right + $macro_halo}]] \
        [dbu $core_bottom] [dbu [expr {$x - $macro_halo}]] [dbu [expr {$band_bottom - $macro_halo}]]]
    }
    $blockage setSoft
    set previous_right [expr {$x + $width}]
  }
}

# rows, halos and taps
tapcell -distance 14 -tapcell_master $tap_cell -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage macros
