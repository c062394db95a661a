source flow/settings.tcl
source flow/common.tcl
set_thread_count $threads

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_timing_views
read_verilog $netlist
link_design $design
read_sdc $sdc_file

# cell area as placement will see it, scan flops counted at their scan twin's size
set db [ord::get_db]
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
set halo_area 0.0
set heads 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [microns [$master getWidth]]
  set height [microns [$master getHeight]]
  if {[$master isBlock]} {
    if {[$master getName] eq $weight_macro} {
      incr heads
      set weight_width $width
      set weight_height $height
    } else {
      set table_width $width
    }
    set macro_area [expr {$macro_area + $width * $height}]
    set halo_area [expr {$halo_area + ($width + 2 * $macro_halo) * ($height + 2 * $macro_halo) - $width * $height}]
    continue
  }
  set name [$master getName]
  if {[dict exists $scan_map $name]} {
    set excluded 0
    foreach pattern $scan_exclude {
      if {[string match $pattern [$inst getName]]} {
        set excluded 1
      }
    }
    if {!$excluded} {
      set twin [$db findMaster [dict get $scan_map $name]]
      set width [microns [$twin getWidth]]
    }
  }
  set cell_area [expr {$cell_area + $width * $height}]
}

# The core area gives the starting utilization. Its width is set by the longer macro row, in
# which two macros share each gap, and its height follows from the area, rounded down to whole
# rows so that the utilization reaches the target.
set core_area [expr {$cell_area / $target_utilization + $macro_area + $halo_area}]
set row_widths {}
foreach row {north south} count [list [expr {($heads + 1) / 2 + 2}] [expr {$heads / 2 + 2}]] prefix {tune_ bin_} {
  lassign [row_spacing $count] gaps abutments
  set weights_in_row [expr {$count - 2}]
  lappend row_widths [expr {$weights_in_row * $weight_width + 2 * $table_width + $gaps * [row_gap $prefix $gaps] + $abutments * 2 * $macro_halo}]
}
set row_width [tcl::mathfunc::max {*}$row_widths]
set core_width [expr {ceil(max(sqrt($aspect_ratio * $core_area), $row_width) / $site_width) * $site_width}]
set core_height [expr {floor($core_area / $core_width / $row_height) * $row_height}]
set band_height [expr {$core_height - 2 * ($weight_height + $macro_halo)}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "rows %.2f and %.2f um; band up to %.2f um, %.1f%% of it in cells" {*}$row_widths $band_height \
  [expr {100 * $cell_area / ($band_height * $core_width)}]]
puts [format "cells %.0f um2, macros %.0f um2, halos %.0f um2" $cell_area $macro_area $halo_area]
puts [format "core %.2f x %.2f um, die %.2f x %.2f um (%.3f mm2), aspect %.2f" $core_width $core_height $die_width $die_height [expr {$die_width * $die_height / 1e6}] [expr {$die_width / $die_height}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/make_tracks.tcl

save_stage floorplan
