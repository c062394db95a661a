set block [ord::get_db_block]

# clock port behind a flop, through buffers, inverters and clock gates
proc clock_source {net} {
  global clock_source_cache
  if {[info exists clock_source_cache($net)]} {
    return $clock_source_cache($net)
  }
  set source ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set source [$bterm getName]
    }
  }
  if {$source eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      foreach pin {CLK A} {
        set input [$driver findITerm $pin]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
          set source [clock_source [$input getNet]]
          break
        }
      }
    }
  }
  set clock_source_cache($net) $source
  return $source
}

proc net_of_output {inst} {
  set output [$inst findITerm Q]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $output connect $net
  }
  return $net
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

proc flop_location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# scan flops by clock domain
set domains {}
foreach inst [$block getInsts] {
  set sce [$inst findITerm SCE]
  set scd [$inst findITerm SCD]
  if {$sce eq "NULL" || $scd eq "NULL" || [[$inst getMaster] isBlock]} {
    continue
  }
  if {[string match *clkp* [[$inst getMaster] getName]]} {
    continue
  }
  set source [clock_source [[$inst findITerm CLK] getNet]]
  if {$source ni {clk pclk}} {
    error "scan flop [$inst getName] is clocked from '$source'"
  }
  dict lappend domains $source [concat [flop_location $inst] [list $inst]]
}

# chains go east in one strip and back west in the next, so both ends lie at the west edge
proc strip_order {flops strips} {
  set flops [lsort -integer -index 1 $flops]
  set count [llength $flops]
  set ordered {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    set first [expr {$strip * $count / $strips}]
    set last [expr {($strip + 1) * $count / $strips - 1}]
    set members [lsort -integer -index 0 [lrange $flops $first $last]]
    if {$strip % 2} {
      set members [lreverse $members]
    }
    lappend ordered $members
  }
  return $ordered
}

set chains {}
set strips [strip_order [dict get $domains clk] [expr {2 * $scan_chains_clk}]]
for {set chain 0} {$chain < $scan_chains_clk} {incr chain} {
  lappend chains [list $chain clk [concat [lindex $strips [expr {2 * $chain}]] [lindex $strips [expr {2 * $chain + 1}]]]]
}
if {[dict exists $domains pclk]} {
  lappend chains [list $scan_chain_pclk pclk [concat {*}[strip_order [dict get $domains pclk] 2]]]
}

set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2]
foreach chain $chains {
  lassign $chain index domain flops
  set previous [port_net "scan_in\[$index\]"]
  foreach flop $flops {
    set inst [lindex $flop 2]
    set scd [$inst findITerm SCD]
    $scd disconnect
    $scd connect $previous
    set previous [net_of_output $inst]
  }

  # the RTL ties scan_out low, so the tie is cut off and a buffer drives the port
  set out_bterm [$block findBTerm "scan_out\[$index\]"]
  set old_net [$out_bterm getNet]
  if {$old_net ne "NULL"} {
    $out_bterm disconnect
    if {[llength [$old_net getBTerms]] == 0} {
      set drivers {}
      foreach iterm [$old_net getITerms] {
        lappend drivers [$iterm getInst]
      }
      odb::dbNet_destroy $old_net
      foreach tie $drivers {
        if {[string match *conb* [[$tie getMaster] getName]] && [[$tie findITerm HI] getNet] eq "NULL" && [[$tie findITerm LO] getNet] eq "NULL"} {
          odb::dbInst_destroy $tie
        }
      }
    }
  }
  set out_net [odb::dbNet_create $block "scan_out_net_$index"]
  $out_bterm connect $out_net
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $out_net
  set location [lindex $flops end]
  $buffer setLocation [lindex $location 0] [lindex $location 1]
  $buffer setPlacementStatus PLACED
  puts "scan chain $index on $domain: [llength $flops] flops"
}
