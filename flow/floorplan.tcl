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
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [microns [$master getWidth]]
  set height [microns [$master getHeight]]
  if {[$master isBlock]} {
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

# core from the utilization target, rows and sites whole
set core_area [expr {$cell_area / $target_utilization + $macro_area + $halo_area}]
set core_width [expr {sqrt($aspect_ratio * $core_area)}]
set core_height [expr {round($core_width / $aspect_ratio / $row_height) * $row_height}]
set core_width [expr {ceil($core_area / $core_height / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "cells %.0f um2, macros %.0f um2, halos %.0f um2" $cell_area $macro_area $halo_area]
puts [format "core %.2f x %.2f um, die %.2f x %.2f um (%.3f mm2)" $core_width $core_height $die_width $die_height [expr {$die_width * $die_height / 1e6}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/make_tracks.tcl

save_stage floorplan
