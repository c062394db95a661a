if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}
source flow/settings.tcl
source flow/common.tcl
source eco/rev2/settings.tcl
set ::clock_tree_built 1
set_thread_count $threads
file mkdir $build_dir/finish
set report_dir $build_dir/finish

# routed release 1.2 database, both modes at every corner
read_db $::env(START_DATABASE)
foreach {corner lib rules} $rev2_corners {
  read_liberty $lib
}
foreach lib [concat {*}[dict values $rev2_macro_libs]] {
  read_liberty $lib
}
set db [ord::get_db]
set block [ord::get_db_block]
set_dont_use $dont_use
set_routing_layers -signal $routing_layers_signal -clock $routing_layers_clock
set_placement_padding -masters $tie_cell -left 1 -right 1
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
remove_fillers

foreach {mode sdc} $rev2_modes {
  set_mode $mode
  foreach {corner lib rules} $rev2_corners {
    define_scene ${mode}_$corner -mode $mode -liberty [list $lib {*}[dict get $rev2_macro_libs $corner]]
  }
}

proc read_parasitics {label} {
  global build_dir design rev2_corners rev2_modes
  foreach {corner lib rules} $rev2_corners {
    extract_parasitics -ext_model_file $rules
    write_spef $build_dir/finish/${design}_${label}_$corner.spef
    foreach {mode sdc} $rev2_modes {
      read_spef -corner ${mode}_$corner $build_dir/finish/${design}_${label}_$corner.spef
    }
  }
}

proc free_test_ports {} {
  global rev2_case_ports
  foreach {mode values} $rev2_case_ports {
    set_mode $mode
    unset_case_analysis [get_ports [dict keys $values]]
  }
}

proc hold_test_ports {} {
  global rev2_case_ports
  foreach {mode values} $rev2_case_ports {
    set_mode $mode
    dict for {port value} $values {
      set_case_analysis $value [get_ports $port]
    }
  }
}

proc report_scenes {label} {
  puts "$label: scene, worst setup and hold slack (ns)"
  foreach scene [sta::scenes] {
    puts [format "$label: %-14s %8.3f %8.3f" [$scene name] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
  free_test_ports
  set count [sta::max_slew_violation_count]
  puts [format "$label: worst slew slack %.3f ns, %d pins over their limit" [sta::max_slew_check_slack] $count]
  hold_test_ports
  foreach scene [sta::scenes] {
    if {[sta::time_sta_ui [sta::worst_slack_scene $scene max]] < 0.0 || [sta::time_sta_ui [sta::worst_slack_scene $scene min]] < 0.0} {
      incr count
    }
  }
  return $count
}

proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $places
}

proc leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Names read from a netlist are stored with their bus brackets escaped, as the netlist reader stores them;
# a bare bracket reads as a bus bit in the SPEF, and sign-off's power check then missed the nets.
proc database_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "functional eco: no instance $name in the database"
  }
  return $inst
}

proc pin {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} {
    error "functional eco: no pin $name on [$inst getName]"
  }
  return $iterm
}

set release_places [cell_places]
read_parasitics start
foreach {mode sdc} $rev2_modes {
  read_sdc -mode $mode $sdc
  set_mode $mode
  set_propagated_clock [all_clocks]
}
report_scenes release

# netlist patch: new cells and registers, their nets, and the frozen pins moved onto them
set changed_nets {}
global_route -start_incremental
set patch_lines {}
set stream [open $::env(NETLIST_PATCH)]
while {[gets $stream line] >= 0} {
  if {[string index $line 0] ne "#" && [string trim $line] ne ""} {
    lappend patch_lines $line
  }
}
close $stream

# A leaf of a cone is the routed net of the frozen register, kept cell or port that it names. An input
# port's own net only reaches its port buffer, so a leaf there is the buffer's output.
proc leaf_net {kind args} {
  global block new_nets
  switch $kind {
    new {
      set name [lindex $args 0]
      if {![dict exists $new_nets $name]} {
        set net [odb::dbNet_create $block [database_name $name]]
        if {$net eq "NULL"} {
          error "functional eco: net $name exists already"
        }
        dict set new_nets $name $net
      }
      return [dict get $new_nets $name]
    }
    pin {
      lassign $args inst_name pin_name
      set net [[pin [instance $inst_name] $pin_name] getNet]
      if {$net eq "NULL"} {
        error "functional eco: $inst_name/$pin_name drives no net"
      }
      return $net
    }
    port {
      set bterm [$block findBTerm [lindex $args 0]]
      set net [$bterm getNet]
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match *_port_buffer [[$iterm getInst] getName]]} {
          return [[pin [$iterm getInst] X] getNet]
        }
      }
      return $net
    }
    default {
      error "functional eco: unknown leaf $kind"
    }
  }
}

set new_nets {}
set added_cells {}
set added_registers {}
set register_clocks {}
set moved_pins {}
set old_nets {}
foreach line $patch_lines {
  set kind [lindex $line 0]
  switch $kind {
    cell - register {
      lassign $line kind name master_name synthesized connections
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "functional eco: no cell $master_name"
      }
      set inst [odb::dbInst_create $block $master [database_name $name]]
      if {$inst eq "NULL"} {
        error "functional eco: instance $name exists already"
      }
      lappend added_cells $inst
      if {$kind eq "register"} {
        lappend added_registers $inst
      }
      foreach connection $connections {
        set pin_name [lindex $connection 0]
        if {[lindex $connection 1] eq "clock"} {
          dict set register_clocks [database_name $name] [lindex $connection 2]
          continue
        }
        [pin $inst $pin_name] connect [leaf_net {*}[lrange $connection 1 end]]
      }
    }
    reconnect {
      set inst [instance [lindex $line 1]]
      set iterm [pin $inst [lindex $line 2]]
      set old [$iterm getNet]
      if {$old ne "NULL"} {
        dict set old_nets [$old getName] $old
        $iterm disconnect
      }
      $iterm connect [leaf_net {*}[lrange $line 3 end]]
      dict set changed_nets [[$iterm getNet] getName] [$iterm getNet]
      lappend moved_pins "[lindex $line 1]/[lindex $line 2]"
    }
    tie {
      set inst [instance [lindex $line 1]]
      set iterm [pin $inst [lindex $line 2]]
      set old [$iterm getNet]
      if {$old ne "NULL"} {
        dict set old_nets [$old getName] $old
        $iterm disconnect
      }
      set tie [odb::dbInst_create $block [$db findMaster $tie_cell] eco_tie_[llength $moved_pins]]
      set net [odb::dbNet_create $block eco_tie_net_[llength $moved_pins]]
      [pin $tie [expr {[lindex $line 3] ? "HI" : "LO"}]] connect $net
      $iterm connect $net
      lappend added_cells $tie
      lappend moved_pins "[lindex $line 1]/[lindex $line 2]"
    }
    default {
      error "functional eco: unknown patch line $line"
    }
  }
}
puts "patch: [llength $added_cells] cells added, [llength $added_registers] of them registers, [dict size $new_nets] nets added, [llength $moved_pins] frozen pins moved"

# Cells that only fed the moved pins are swept, outputs first. Clock, tie and kept cells stay.
set removed {}
set candidates [dict values $old_nets]
while {[llength $candidates]} {
  set next {}
  foreach net $candidates {
    if {[catch {$net getName}]} {
      continue
    }
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 0} {
      continue
    }
    foreach driver $drivers {
      set master [$driver getMaster]
      if {[$driver isDoNotTouch] || [$master isSequential] || [$master getType] ne "CORE"} {
        continue
      }
      set unread 1
      foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
          foreach other [[$iterm getNet] getITerms] {
            if {![$other isOutputSignal]} {
              set unread 0
            }
          }
        }
      }
      if {!$unread} {
        continue
      }
      foreach iterm [$driver getITerms] {
        set input [$iterm getNet]
        if {$input ne "NULL" && [$iterm isInputSignal] && ![$input isSpecial]} {
          lappend next $input
        }
      }
      lappend removed "[$driver getName] [$master getName]"
      odb::dbInst_destroy $driver
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  set candidates $next
}
puts "patch: [llength $removed] frozen cells removed, no longer read"

# New cells start at the mean place of the cells that they connect to, repeated so that a cell whose
# neighbours are all new follows them, then the new cells alone are legalized.
proc neighbour_mean {inst placed {fanout_limit 24}} {
  set sum_x 0
  set sum_y 0
  set count 0
  set waiting 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
      continue
    }
    if {[llength [$net getITerms]] > $fanout_limit} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst} {
        continue
      }
      if {[dict exists $placed [$neighbour getName]]} {
        lassign [$neighbour getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      } else {
        incr waiting
      }
    }
  }
  if {$count == 0} {
    if {$fanout_limit < 1000000 && $waiting == 0} {
      return [neighbour_mean $inst $placed 1000000]
    }
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set placed {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    dict set placed [$inst getName] 1
  }
}
set waiting $added_cells
for {set pass 0} {$pass < 50 && [llength $waiting]} {incr pass} {
  set still {}
  set now {}
  foreach inst $waiting {
    set place [neighbour_mean $inst $placed]
    if {$place eq {}} {
      lappend still $inst
      continue
    }
    $inst setLocation {*}$place
    $inst setPlacementStatus PLACED
    lappend now [$inst getName]
  }
  foreach name $now {
    dict set placed $name 1
  }
  set waiting $still
}
foreach inst $waiting {
  set place [neighbour_mean $inst $placed 1000000]
  if {$place eq {}} {
    error "functional eco: new cell [$inst getName] connects to nothing placed"
  }
  $inst setLocation {*}$place
  $inst setPlacementStatus PLACED
}

# A frozen signal that new cells read often reaches its old loads through repair buffers. Each new
# input takes the copy of its signal whose driver is nearest, found by following non-inverting buffers
# from the net that the patch named; the reset bypass output alone drove 0.6 pF to the new cells. Each
# buffer level counts as a distance, since the far end of a repair chain came 2.2 ns late.
# Only release 1.2 buffers carry copies: a new buffer of the patch can read the net itself, and an input
# moved behind it closed a loop through that buffer.
proc signal_copies {net} {
  global copy_depth release_places
  set copies [list $net]
  set queue [list $net]
  dict set copy_depth [$net getName] 0
  while {[llength $queue]} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set depth [dict get $copy_depth [$current getName]]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![regexp {__(buf|clkbuf|dlygate4sd[0-9]|dlymetal6s[0-9]s)_[0-9]+$} [[$inst getMaster] getName]]
          || ![dict exists $release_places [$inst getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [lsearch -exact $copies [$output getNet]] < 0} {
          lappend copies [$output getNet]
          lappend queue [$output getNet]
          dict set copy_depth [[$output getNet] getName] [expr {$depth + 1}]
        }
      }
    }
  }
  return $copies
}

set copies_of {}
set copy_depth {}
set copy_level_cost [dbu $rev2_copy_level_um]
set retapped 0
foreach inst $added_cells {
  lassign [$inst getLocation] x y
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [$net isSpecial] || [$net getSigType] eq "CLOCK"
        || [dict exists $new_nets [$net getName]] || [$net isDoNotTouch]} {
      continue
    }
    if {![dict exists $copies_of [$net getName]]} {
      dict set copies_of [$net getName] [signal_copies $net]
    }
    set best $net
    set best_distance -1
    foreach copy [dict get $copies_of [$net getName]] {
      set driver [leaf_driver $copy]
      if {$driver eq "NULL"} {
        continue
      }
      lassign [$driver getLocation] driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y) + [dict get $copy_depth [$copy getName]] * $copy_level_cost}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $copy
        set best_distance $distance
      }
    }
    if {$best ne $net} {
      $iterm disconnect
      $iterm connect $best
      incr retapped
    }
  }
}
puts "patch: $retapped new inputs take a nearer buffered copy of their signal"

# A release 1.2 driver that now also feeds new cells keeps its own loads, and the new loads hang on a
# new buffer beside it. The new loads had slowed release paths that the held drivers could not repair
# (the multiply's product bits feed three new adders), and the buffer can be sized freely.
set split 0
set split_nets {}
set split_drivers {}
foreach inst $added_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [$net isSpecial] || [$net getSigType] eq "CLOCK"
        || [dict exists $new_nets [$net getName]] || [$net isDoNotTouch]} {
      continue
    }
    dict set split_nets [$net getName] $net
  }
}
dict for {name net} $split_nets {
  set driver [leaf_driver $net]
  if {$driver eq "NULL" || ![dict exists $release_places [$driver getName]]} {
    continue
  }
  set new_loads {}
  set release_loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[lsearch -exact $added_cells [$iterm getInst]] >= 0} {
      lappend new_loads $iterm
    } else {
      incr release_loads
    }
  }
  if {[llength $new_loads] == 0 || $release_loads == 0} {
    continue
  }
  set buffer [odb::dbInst_create $block [$db findMaster $rev2_split_buffer] eco_split_$split]
  set output [odb::dbNet_create $block eco_split_net_$split]
  [pin $buffer A] connect $net
  [pin $buffer X] connect $output
  foreach iterm $new_loads {
    $iterm disconnect
    $iterm connect $output
  }
  $buffer setLocation {*}[$driver getLocation]
  $buffer setPlacementStatus PLACED
  lappend added_cells $buffer
  dict set split_drivers [$buffer getName] $driver
  dict set new_nets eco_split_net_$split $output
  dict set changed_nets $name $net
  incr split
}
puts "patch: $split buffers split the new loads from release 1.2 drivers"

# The first places follow the order of the patch, so a chain of new cells can zigzag between far
# sources. Moving each new cell to the mean of all its neighbours, new ones at their current places,
# again and again, settles every chain on the shortest wires between its fixed ends.
foreach inst $added_cells {
  dict set placed [$inst getName] 1
}
for {set pass 0} {$pass < $rev2_place_passes} {incr pass} {
  foreach inst $added_cells {
    set place [neighbour_mean $inst $placed]
    if {$place ne {}} {
      $inst setLocation {*}$place
    }
  }
}
global_connect

# Each new register hangs on the nearest leaf of its own clock's tree. The walk from the clock port
# passes buffers and inverters only, so no leaf below a clock gate is taken.
proc clock_leaves {port} {
  set block [ord::get_db_block]
  set start [[$block findBTerm $port] getNet]
  set leaves {}
  set queue [list $start]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential] && [$master getType] eq "CORE"} {
        if {[string match *sdlclkp* [$master getName]]} {
          continue
        }
        incr sinks
        continue
      }
      if {[regexp {__(clkbuf|clkinv|buf|inv)_} [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
    if {$sinks > 0 && $net ne $start} {
      lappend leaves $net
    }
  }
  return $leaves
}


set leaves_by_clock {}
set gained {}
set new_leaves {}
foreach inst $added_registers {
  set clock [dict get $register_clocks [$inst getName]]
  if {![dict exists $leaves_by_clock $clock]} {
    dict set leaves_by_clock $clock [clock_leaves $clock]
    puts "clock $clock: [llength [dict get $leaves_by_clock $clock]] leaves outside the clock gates"
  }
  lassign [$inst getLocation] x y
  set best NULL
  set best_distance 0
  foreach leaf [dict get $leaves_by_clock $clock] {
    if {[dict exists $gained [$leaf getName]] && [llength [dict get $gained [$leaf getName]]] >= $rev2_leaf_sinks} {
      continue
    }
    lassign [[leaf_driver $leaf] getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  [pin $inst CLK] connect $best
  dict lappend gained [$best getName] [$inst getName]
  dict set changed_nets [$best getName] $best
}

# The release 1.2 leaves were at the tree's slew already (146.9 ps at tt), and three more sinks took them
# to 231 ps. So the new registers of a leaf get a clock buffer of their own, of the leaf driver's cell and
# fed from the leaf driver's input, and the release 1.2 leaf keeps its own sinks alone. The buffer stands
# beside the leaf driver, held there while the new cells are spread: placed among its sinks, it drew the
# parent net out, and a port register on a sibling leaf came 0.56 ns after the mean.
set leaf_buffers {}
dict for {leaf_name sinks} $gained {
  set leaf [$block findNet $leaf_name]
  set driver [leaf_driver $leaf]
  set parent NULL
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set parent [$iterm getNet]
    }
  }
  if {$parent eq "NULL"} {
    error "functional eco: clock leaf $leaf_name has no driver input"
  }
  set index [llength $leaf_buffers]
  set buffer [odb::dbInst_create $block [$driver getMaster] eco_clock_leaf_$index]
  set branch [odb::dbNet_create $block eco_clock_leaf_net_$index]
  $branch setSigType CLOCK
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $parent
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $branch
    }
  }
  foreach sink $sinks {
    set clock_pin [pin [$block findInst $sink] CLK]
    $clock_pin disconnect
    $clock_pin connect $branch
  }
  $buffer setLocation {*}[$driver getLocation]
  $buffer setPlacementStatus PLACED
  lappend added_cells $buffer
  lappend leaf_buffers $buffer
  dict set changed_nets [$parent getName] $parent
  dict set changed_nets [$leaf getName] $leaf
  dict set new_leaves eco_clock_leaf_net_$index $sinks
}
puts "clock: [llength $leaf_buffers] leaf buffers added for the new registers"

# Each new register enters the scan chain just ahead of the nearest frozen register on an ungated leaf
# of the same clock, so the chain order of the frozen registers stays as it is.
set scan_successors {}
foreach {clock leaves} $leaves_by_clock {
  foreach leaf $leaves {
    foreach iterm [$leaf getITerms] {
      set sink [$iterm getInst]
      if {![$iterm isOutputSignal] && [[$sink getMaster] isSequential] && [$sink findITerm SCD] ne "NULL"
          && [dict exists $release_places [$sink getName]]} {
        lappend scan_successors $sink
      }
    }
  }
}
set stitched {}
foreach inst $added_registers {
  lassign [$inst getLocation] x y
  set best NULL
  set best_distance 0
  foreach sink $scan_successors {
    lassign [$sink getLocation] sink_x sink_y
    set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $sink
      set best_distance $distance
    }
  }
  set successor_scan [pin $best SCD]
  set chain_net [$successor_scan getNet]
  $successor_scan disconnect
  [pin $inst SCD] connect $chain_net
  [pin $inst SCE] connect [[pin $best SCE] getNet]
  set q_net [[pin $inst Q] getNet]
  if {$q_net eq "NULL"} {
    set q_net [odb::dbNet_create $block [$inst getName]_scan]
    [pin $inst Q] connect $q_net
  }
  $successor_scan connect $q_net
  dict set changed_nets [$chain_net getName] $chain_net
  lappend stitched "[$inst getName] -> [$best getName]"
}
puts "scan: [llength $stitched] registers stitched ahead of a frozen register"

# The settled places pack the new cells too tightly for the router's pin access, so the placer spreads
# them from there at the flow's density, with every other cell locked, and then legalizes them alone.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added_cells $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# A split buffer stays at its driver, so that the release 1.2 driver sees a short stub and the buffer
# drives the wire to the new cells; it is held there while the placer spreads the others.
dict for {name driver} $split_drivers {
  set buffer [$block findInst $name]
  $buffer setLocation {*}[$driver getLocation]
  $buffer setPlacementStatus LOCKED
}
foreach buffer $leaf_buffers {
  $buffer setPlacementStatus LOCKED
}
global_placement -incremental -density $place_density -keep_resize_below_overflow 0
dict for {name driver} $split_drivers {
  [$block findInst $name] setPlacementStatus PLACED
}
foreach buffer $leaf_buffers {
  $buffer setPlacementStatus PLACED
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# the change's report: the patch list, the clock leaves that gained sinks and the chains
set stream [open $report_dir/patch_list.txt w]
puts $stream "# cells added by the functional patch"
foreach inst $added_cells {
  puts $stream "added [$inst getName] [[$inst getMaster] getName]"
}
foreach inst $added_registers {
  puts $stream "register [$inst getName] [[$inst getMaster] getName]"
}
foreach entry $removed {
  puts $stream "removed $entry"
}
foreach entry $moved_pins {
  puts $stream "reconnected $entry"
}
foreach entry $stitched {
  puts $stream "scan $entry"
}
dict for {leaf sinks} $new_leaves {
  puts $stream "clock $leaf [llength $sinks] [join $sinks { }]"
}
close $stream

# the nets of new and moved cells, and what is left of the nets whose pins went, are routed again
set release_after {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $release_places $name] && [lindex [dict get $release_places $name] 1] ne [$inst getLocation]} {
    lappend release_after $inst
    puts "patch: release 1.2 cell $name moved by legalization"
  }
}
foreach inst [concat $added_cells $release_after] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed_nets [$net getName] $net
    }
  }
}
dict for {name net} $old_nets {
  if {![catch {$net getName}]} {
    dict set changed_nets $name $net
  }
}
set rerouted 0
dict for {name net} $changed_nets {
  if {[catch {$net getName}]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "patch: $rerouted nets routed again"
global_route -end_incremental -congestion_report_file $report_dir/congestion_patch.rpt
repair_antennas $diode_cell -ratio_margin $antenna_margin
detailed_route -output_drc $report_dir/drc_patch.rpt -droute_end_iter $route_rounds -verbose 1
set markers [mend_routes]
check_antennas -report_file $report_dir/antenna_patch.rpt
check_routes
puts "patch: router markers left $markers"

write_db $report_dir/patched.odb
read_parasitics patch
report_scenes patch
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -format full_clock_expanded
dict for {leaf sinks} $new_leaves {
  set slews {}
  foreach sink $sinks {
    lappend slews [format %.3f [get_property [get_pins $sink/CLK] slew_max]]
  }
  puts "clock leaf $leaf: [llength $sinks] new sinks, slowest corner slews [join $slews { }] ns"
}

# Repairs within the change: every release 1.2 cell and clock net is held and locked, so only new
# cells are sized, moved and rebuilt, only new buffers are added, and only they are legalized.
proc changes_since {places label} {
  global release_places
  set changed {}
  set added 0
  set resized 0
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $places $name] || [lindex [dict get $places $name] 0] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    }
    if {![dict exists $release_places $name]} {
      incr added
      continue
    }
    lassign [dict get $release_places $name] master location
    if {$master ne [[$inst getMaster] getName]} {
      incr resized
    }
    if {$location ne [$inst getLocation]} {
      incr moved
      puts "$label: release 1.2 cell $name moved"
    }
  }
  puts "$label: against release 1.2, $added cells added, $resized resized, $moved moved"
  return $changed
}

proc repair_round {round} {
  global release_places block rev2_slew_margin cap_margin eco_hold_margin rev2_setup_margin
  global build_dir diode_cell antenna_margin route_rounds report_dir
  set places [cell_places]
  set held {}
  foreach inst [$block getInsts] {
    if {[dict exists $release_places [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  set fixed {}
  foreach inst [$block getInsts] {
    if {[dict exists $release_places [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend fixed $inst
    }
  }

  global_route -start_incremental
  free_test_ports
  repair_design -slew_margin $rev2_slew_margin -cap_margin $cap_margin
  hold_test_ports
  repair_timing -setup -setup_margin $rev2_setup_margin
  repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only -skip_cell_moves
  foreach object $held {
    $object setDoNotTouch 0
  }
  foreach inst $fixed {
    $inst setPlacementStatus PLACED
  }

  set changed [changes_since $places "round $round repaired"]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  foreach inst $changed {
    $inst setPlacementStatus PLACED
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

  set nets {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "round $round: [dict size $nets] nets routed again"
  global_route -end_incremental -congestion_report_file $report_dir/congestion_$round.rpt
  repair_antennas $diode_cell -ratio_margin $antenna_margin
  detailed_route -output_drc $report_dir/drc_$round.rpt -droute_end_iter $route_rounds -verbose 1
  set markers [mend_routes]
  check_antennas -report_file $report_dir/antenna_$round.rpt
  check_routes
  puts "round $round: router markers left $markers"
  changes_since $places "round $round routed"
}

set violations [report_scenes "patched"]
for {set round 1} {$round <= $rev2_rounds && $violations > 0} {incr round} {
  repair_round $round
  read_parasitics round_$round
  set violations [report_scenes "round $round"]
}
if {$violations > 0} {
  puts "functional eco: $violations violations left after $rev2_rounds rounds"
}

# filler in every gap of the rows
filler_placement $fill_cells
global_connect
check_placement

save_stage finish
write_verilog $build_dir/finish/$design.v
changes_since $release_places "functional eco"

report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 10 -format end
