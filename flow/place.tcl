source flow/settings.tcl
source flow/common.tcl
load_stage scan_insert

set block [ord::get_db_block]
set_dont_use $dont_use
set_routing_layers -signal $routing_layers_signal -clock $routing_layers_clock
set_placement_padding -masters $tie_cell -left 1 -right 1

# The reset bypasses keep their single multiplexer through every repair, so that no reset port
# reaches a register in functional mode.
set bypasses 0
foreach inst [$block getInsts] {
  if {[regexp $reset_bypass_pattern [$inst getName]]} {
    $inst setDoNotTouch 1
    incr bypasses
  }
}
if {$bypasses != 5} {
  error "$bypasses reset bypasses, 5 expected"
}

# The pass-through stages are held beside their pins. Head logic is not held to its area, since
# a region is closed to every other cell, clock and repair buffers included.
foreach side {west east} {
  set pattern [set passthrough_$side]
  set region [$block findRegion passthrough_$side]
  if {$region eq "NULL"} {
    error "no region passthrough_$side"
  }
  set group [odb::dbGroup_create $region passthrough_$side]
  set count 0
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      $group addInst $inst
      incr count
    }
  }
  puts "region passthrough_$side: $count cells"
}

# Synthesis ties the unused port 1 inputs of all ten macros to one net across the die, so every
# tied pin gets a tie cell of its own.
repair_tie_fanout -separation $tie_separation

# first placement, for the scan order
global_placement -density $place_density
source flow/scan_stitch.tcl

# placement with timing
global_placement -incremental -timing_driven -density $place_density
estimate_parasitics -placement

# a buffer at every port, so that the outside load never sits on internal logic
buffer_ports

# The reset ports feed the bypass multiplexers, which nothing may change, so buffer_ports leaves
# them out. Each gets a buffer of its own at its pin, kept through the repairs.
set db [ord::get_db]
foreach port $reset_ports {
  set net [$block findNet $port]
  set bterm [$block findBTerm $port]
  set buffered [odb::dbNet_create $block ${port}_buffered]
  set buffer [odb::dbInst_create $block [$db findMaster $port_buffer_cell] ${port}_port_buffer]
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    set kept [$load isDoNotTouch]
    $load setDoNotTouch 0
    $iterm disconnect
    $iterm connect $buffered
    $load setDoNotTouch $kept
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $buffered
  set box [lindex [$bterm getBPins] 0]
  set box [$box getBBox]
  set x [expr {max([$box xMin], [dbu $core_margin])}]
  set y [$box yMin]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
}
global_connect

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
