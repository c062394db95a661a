source scripts/handoff_common.tcl
set parasitics_dir $::env(HANDOFF_PARASITICS)
set output $::env(HANDOFF_OUTPUT)

# every corner at once, so that each clock's reference register lies nearest its mean arrival at all three
define_corners {*}[dict keys $handoff_corners]
read_db $::env(LAYOUT)
read_corner_libraries
foreach corner [dict keys $handoff_corners] {
  read_spef -corner $corner $parasitics_dir/${design}_$corner.spef
}
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
foreach corner [dict keys $handoff_corners] {
  read_spef -corner $corner $parasitics_dir/${design}_$corner.spef
}

set channel [open $output.part w]
foreach clock [lmap object [all_clocks] {get_full_name $object}] {
  set words [at_mean_arrival $clock]
  if {[lsearch -exact $words -reference_pin] < 0} {
    error "clock $clock has no reference register: $words"
  }
  set pin [lindex $words [expr {[lsearch -exact $words -reference_pin] + 1}]]
  puts $channel [list $clock [get_full_name $pin]]
  foreach corner [dict keys $handoff_corners] {
    puts "$clock $corner mean arrival [format %.4f [mean_clock_arrival $clock $corner]], [get_full_name $pin]"
    report_arrival -scene $corner -digits 4 $pin
  }
}
close $channel
write_sdc -no_timestamp $::env(HANDOFF_WRITTEN)
finish_view $output
