source flow/settings.tcl
source flow/common.tcl
source flow/regions.tcl
load_stage scan_insert

set block [ord::get_db_block]
set_dont_use $dont_use
set_routing_layers -signal $routing_layers_signal -clock $routing_layers_clock
set_placement_padding -masters $tie_cell -left 1 -right 1

proc make_region {name boxes insts} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    odb::dbBox_create $region [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts "region $name: [llength $insts] cells in [llength $boxes] boxes"
}

# head regions
set members [head_members]
dict for {head boxes} [head_regions] {
  make_region head_$head $boxes [expr {[dict exists $members $head] ? [dict get $members $head] : {}}]
}

# pass-through stages by their edges
dict for {side box} [passthrough_regions] {
  set pattern [set passthrough_$side]
  set insts {}
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      lappend insts $inst
    }
  }
  make_region passthrough_$side [list $box] $insts
}

# first placement, for the scan order
global_placement -density $place_density
source flow/scan_stitch.tcl

# placement with timing
global_placement -incremental -timing_driven -density $place_density
estimate_parasitics -placement
repair_design
detailed_placement
repair_timing -setup -setup_margin 0.05
detailed_placement
check_placement

# timing and congestion at placement
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 3
report_check_types -max_slew -max_capacitance -violators
report_design_area

file mkdir $build_dir/place
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $build_dir/place/congestion.rpt

save_stage place
