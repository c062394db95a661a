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
set gaps {}
foreach row {north south} prefix {tune_ bin_} {
  lassign [row_spacing [expr {[dict get $counts $row] + 2}]] gap_count
  dict set gaps $row [row_gap $prefix $gap_count]
}

# the band between the rows
set north_top [top_at_or_below $core_top]
set south_top [top_at_or_above [expr {$core_bottom + $weight_height}]]
set band_bottom [expr {$south_top + $macro_halo}]
set band_top [expr {$north_top - $weight_height - $macro_halo}]

# The end strips hold the pass-through stages in their top third at the density of the heads,
# and the rest of each strip is open to the bridge, the stream and the port cells.
set passthrough_area 0.0
set passthrough_count 0
foreach inst [$block getInsts] {
  if {[regexp $passthrough_west [$inst getName]] || [regexp $passthrough_east [$inst getName]]} {
    set master [$inst getMaster]
    set passthrough_area [expr {$passthrough_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    incr passthrough_count
  }
}
set end_strip [expr {max($end_strip_min, $passthrough_area / 2.0 / $max_region_density / (($band_top - $band_bottom) / 3.0))}]
set end_strip [expr {ceil($end_strip / $site_width) * $site_width}]
puts [format "pass-through stages %d cells, %.0f um2, end strips %.2f um" $passthrough_count $passthrough_area $end_strip]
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

proc gap_blockage {row left right} {
  global block macro_halo band_top band_bottom core_top core_bottom core_left core_right
  set x1 [expr {$left == $core_left ? $left : $left + $macro_halo}]
  set x2 [expr {$right >= $core_right - 0.001 ? $core_right : $right - $macro_halo}]
  if {$row eq "north"} {
    set blockage [odb::dbBlockage_create $block [dbu $x1] [dbu [expr {$band_top + $macro_halo}]] [dbu $x2] [dbu $core_top]]
  } else {
    set blockage [odb::dbBlockage_create $block [dbu $x1] [dbu $core_bottom] [dbu $x2] [dbu [expr {$band_bottom - $macro_halo}]]]
  }
  $blockage setSoft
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
# Port 0's left-edge pins alternate between west and east (R0 and MY in the north row, MX and R180
# in the south), so that each gap serves the two macros beside it and the macros between gaps abut
# at their halos. Every orientation keeps the met4 supply bars vertical. Spare width goes to the gaps.
foreach row {north south} pinverse {pinverse_0 pinverse_1} snapshot {snapshot_0 snapshot_1} {
  set count [dict get $counts $row]
  set west [expr {($count + 1) / 2}]
  set items {}
  for {set index 0} {$index < $count} {incr index} {
    if {$index == $west} {
      lappend items [list [dict get $tables $pinverse] $table_width $pinverse]
    }
    set head [dict get $head_of_slot $row $index]
    lappend items [list [dict get $weights $head] $weight_width "head $head [string toupper [string index $row 0]]$index"]
  }
  lappend items [list [dict get $tables $snapshot] $table_width $snapshot]

  lassign [row_spacing [llength $items]] gap_count abutments
  set used [expr {$abutments * 2 * $macro_halo}]
  foreach item $items {
    set used [expr {$used + [lindex $item 1]}]
  }
  set gap [expr {floor(($core_right - $core_left - $used) / $gap_count / $site_width) * $site_width}]
  if {$gap < [dict get $gaps $row] - 0.001} {
    error [format "the %s row needs %.2f um more core width" $row [expr {$gap_count * ([dict get $gaps $row] - $gap)}]]
  }
  puts [format "%s row: %d gaps of %.2f um, %d abutments" $row $gap_count $gap $abutments]

  set x [expr {$core_left + $gap}]
  set previous_right $core_left
  set index 0
  foreach item $items {
    lassign $item inst width label
    set x [on_site $x]
    set master_height [expr {$width == $weight_width ? $weight_height : $table_height}]
    set faces_east [expr {$index % 2}]
    if {$row eq "north"} {
      set y [expr {$north_top - $master_height}]
      set orient [expr {$faces_east ? "MY" : "R0"}]
    } else {
      set y [expr {[top_at_or_above [expr {$core_bottom + $master_height}]] - $master_height}]
      set orient [expr {$faces_east ? "R180" : "MX"}]
    }
    $inst setOrient $orient
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
    puts [format "macro %-12s %-4s (%8.2f %8.2f) %s" $label $orient $x $y [$inst getName]]

    # A gap stays free for the routes to the port 0 pins beside it, to the pins on the die edge and
    # across the row.
    if {!$faces_east} {
      gap_blockage $row $previous_right $x
    }
    set previous_right [expr {$x + $width}]
    set x [expr {$previous_right + ($faces_east ? $gap : 2 * $macro_halo)}]
    incr index
  }
  if {$faces_east} {
    gap_blockage $row $previous_right [expr {$previous_right + $gap}]
  }
}

# rows, halos and taps
tapcell -distance 14 -tapcell_master $tap_cell -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage macros
