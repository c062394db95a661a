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

# A buffer of the given cell beside an input pin, taking every load of the pin's net. Loads that
# nothing may change are released for the reconnection only.
set db [ord::get_db]
proc buffer_at_pin {port cell} {
  set block [ord::get_db_block]
  set net [$block findNet $port]
  set bterm [$block findBTerm $port]
  # plain names, since a bus bit's brackets inside a name read differently in a netlist and a SPEF
  set name [string map {[ _ ] {}} $port]
  set buffered [odb::dbNet_create $block ${name}_buffered]
  set buffer [odb::dbInst_create $block [$::db findMaster $cell] ${name}_port_buffer]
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
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set master [$buffer getMaster]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# a buffer at every port, so that the outside load never sits on internal logic
buffer_ports

# The reset ports feed the bypass multiplexers, which nothing may change, so buffer_ports leaves
# them out. Each gets a buffer of its own at its pin, kept through the repairs.
foreach port $reset_ports {
  [buffer_at_pin $port $port_buffer_cell] setDoNotTouch 1
}

# buffer_ports leaves out some other inputs by rules of its own (release 1.2's layout had bin_last[2]
# and bin_valid[2] driven from their pins to a cell 660 um away). Each signal input with loads
# gets its buffer here, except the clocks and the inputs that the constraints hold constant.
# Setup repair may also rebuffer an input pin's net and drop its port buffer for one beside the
# loads. The pin's wire then lies outside the block's timing model, where a pin holds one lumped
# capacitance, and the model's input checks part from flat timing. So the net from each input pin
# to its port buffer is kept as it is; the buffer itself may still be resized.
set added {}
set kept_inputs 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || $name in [concat $clock_ports $unbuffered_inputs]} {
    continue
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {$loads eq {}} {
    puts "input $name: no loads"
    continue
  }
  if {[llength $loads] != 1 || ![regexp {^(input[0-9]+|.*_port_buffer)$} [[[lindex $loads 0] getInst] getName]]} {
    buffer_at_pin $name $port_buffer_cell
    lappend added $name
  }
  $net setDoNotTouch 1
  incr kept_inputs
}
puts "input port buffers added: [llength $added] ($added)"
puts "input port nets kept: $kept_inputs"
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
