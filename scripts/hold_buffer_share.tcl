source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(LAYOUT)
set block [ord::get_db_block]

# standard cells without taps and fill, and the hold buffers among them
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match *decap* [$master getName]]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp $hold_buffer_pattern [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
if {$cell_area == 0} {
  puts "FAIL no standard cells in $::env(LAYOUT)"
  exit 1
}

set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "hold buffers %d, %.0f um2 of %.0f um2 standard cells: %.2f%% (limit %.1f%%)" \
  $hold_count $hold_area $cell_area $share $hold_buffer_limit]
if {$share > $hold_buffer_limit} {
  puts "FAIL hold buffer share [format %.2f $share]% over $hold_buffer_limit%"
  exit 1
}
puts "hold buffer share passed"
