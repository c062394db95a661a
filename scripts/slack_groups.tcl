# worst setup slack and failing endpoints by path group, on a sign-off run's own layout and parasitics
# usage: openroad -exit scripts/slack_groups.tcl  (env SIGNOFF_OUT, MODE, CORNER)
set out $::env(SIGNOFF_OUT)
set mode $::env(MODE)
set corner $::env(CORNER)
set here $out/timing/$mode/$corner

set script [read [open $here/sta.tcl]]
foreach key {libs sdc spef odb} {
  if {![regexp "set ::so::$key (\[^\n\]*)\n" $script -> value]} {
    error "slack_groups: no $key in $here/sta.tcl"
  }
  eval set so($key) $value
}
foreach lib $so(libs) { read_liberty $lib }
read_db $so(odb)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $so(spef)] 1]
read_spef $so(spef)
sta::set_path_divider /
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
set ::clock_tree_built 1
foreach file $so(sdc) { read_sdc $file }

proc unit {name} {
  if {[regexp {^head\[([0-9]+)\]} $name -> head]} { return head }
  if {[regexp {^(solver|stream|control|bridge|passthrough|pinv_table|snapshot_table)} $name -> unit]} { return $unit }
  if {[regexp {^[a-z_]+_reset} $name]} { return reset }
  return other
}

proc group {start end} {
  set start_port [$start is_top_level_port]
  set end_port [$end is_top_level_port]
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  set start_macro [string match *sram* [get_property [$start instance] ref_name]]
  set end_macro [expr {!$end_port && [string match *sram* [get_property [$end instance] ref_name]]}]
  if {$start_port} { return "in:[lindex [split [get_full_name $start] {[}] 0]" }
  if {$end_port} { return "out:[lindex [split [get_full_name $end] {[}] 0]" }
  if {$start_macro} { return "macro_out:[unit $start_name]" }
  if {$end_macro} { return "macro_in:[unit $end_name]" }
  set from [unit $start_name]
  set to [unit $end_name]
  if {$from eq "head" && $to eq "head"} {
    regexp {^head\[([0-9]+)\]} $start_name -> a
    regexp {^head\[([0-9]+)\]} $end_name -> b
    if {$a eq $b} { return "head:inside" }
    return "head:to_head"
  }
  return "$from:$to"
}

set paths [sta::find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 -sort_by_slack]
array set worst {}
array set misses {}
array set sample {}
foreach path $paths {
  set slack [sta::time_sta_ui [$path slack]]
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  if {[$start is_top_level_port]} {
    set key [group $start $end]
  } else {
    set key [group $start $end]
  }
  if {![info exists worst($key)] || $slack < $worst($key)} {
    set worst($key) $slack
    set sample($key) "[get_full_name $start] -> [get_full_name $end]"
  }
  if {$slack < 0} { incr misses($key) }
}
puts [format "%-28s %9s %7s  %s" group worst_ns misses "worst path"]
foreach key [lsort [array names worst]] {
  set count [expr {[info exists misses($key)] ? $misses($key) : 0}]
  puts [format "%-28s %9.3f %7d  %s" $key $worst($key) $count $sample($key)]
}
