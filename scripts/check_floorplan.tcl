source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(LAYOUT)
set block [ord::get_db_block]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

# utilization at placement start, from the utilization script's last line
set report [split [string trim [exec cat $::env(UTILIZATION_REPORT)]] "\n"]
if {![regexp {utilization ([0-9.]+) worst_head_density ([0-9.]+)} [lindex $report end] -> utilization worst]} {
  fail "no figures in $::env(UTILIZATION_REPORT)"
} else {
  if {abs($utilization - $target_utilization) > 0.005} {
    fail [format "utilization %.1f%% against %.0f%%" [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
  }
  if {$worst > $max_region_density} {
    fail [format "head region density %.1f%% over %.0f%%" [expr {100 * $worst}] [expr {100 * $max_region_density}]]
  }
}

# macros: orientation and halos
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    if {[$inst getOrient] ni {R0 MX MY R180}} {
      fail "macro [$inst getName] is [$inst getOrient]"
    }
  }
}
set heads 0
foreach macro $macros {
  if {[[$macro getMaster] getName] eq $weight_macro} {
    incr heads
  }
}
if {[info exists ::env(HEADS)] && $heads != $::env(HEADS)} {
  fail "$heads weight RAMs for HEADS = $::env(HEADS)"
}
if {[llength $macros] != $heads + [llength $table_roles] / 2} {
  fail "[llength $macros] macros for $heads heads"
}
set halo [expr {round($macro_halo * 1000) - 1}]
foreach macro $macros {
  set box [$macro getBBox]
  set x1 [expr {[$box xMin] - $halo}]
  set y1 [expr {[$box yMin] - $halo}]
  set x2 [expr {[$box xMax] + $halo}]
  set y2 [expr {[$box yMax] + $halo}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMax] > $x1 && [$cell xMin] < $x2 && [$cell yMax] > $y1 && [$cell yMin] < $y2} {
      fail "[$inst getName] inside the halo of [$macro getName]"
    }
  }
}

# pin sides and layers
set die [$block getDieArea]
set sides {
  tune_ north bin_ south
  apb_ west pclk west presetn west clk west rst_n west scan_ west test_mode west raw_in_ west
  raw_out_ east res_ east
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "met5"} {
          fail "supply pin [$bterm getName] on [[$box getTechLayer] getName]"
        }
      }
    }
    continue
  }
  set name [$bterm getName]
  set expected ""
  foreach {prefix side} $sides {
    if {[string match $prefix* $name] && $expected eq ""} {
      set expected $side
    }
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni {met1 met2 met3 met4}} {
        fail "pin $name on $layer"
      }
      if {[$box yMax] >= [$die yMax]} {
        set side north
      } elseif {[$box yMin] <= [$die yMin]} {
        set side south
      } elseif {[$box xMin] <= [$die xMin]} {
        set side west
      } elseif {[$box xMax] >= [$die xMax]} {
        set side east
      } else {
        set side inside
      }
      if {$side ne $expected} {
        fail "pin $name on the $side edge, not $expected"
      }
    }
  }
}

# routing layers of the flow, and met5 for supplies alone
if {$routing_layers_signal ne "met1-met4" || $routing_layers_clock ni {met3-met4 met2-met4 met1-met4}} {
  fail "routing layers $routing_layers_signal and $routing_layers_clock"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {[[$shape getTechLayer] getName] eq "met5"} {
        fail "signal net [$net getName] on met5"
        break
      }
    }
  }
}

# scan chains from each scan_in to its scan_out, one clock each
proc clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 40} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        foreach pin {CLK A} {
          set input [[$iterm getInst] findITerm $pin]
          if {$input ne "NULL" && [$input getNet] ne "NULL"} {
            set next [$input getNet]
            break
          }
        }
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net $next
  }
  return ""
}

# buffers, inverters and delay cells: one input A and one output, whatever the cell is called
proc single_input {master} {
  global single_input_cache
  set name [$master getName]
  if {![info exists single_input_cache($name)]} {
    set inputs 0
    set outputs 0
    set has_a 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      switch [$mterm getIoType] {
        INPUT {incr inputs}
        OUTPUT {incr outputs}
      }
      if {[$mterm getName] eq "A"} {
        set has_a 1
      }
    }
    set single_input_cache($name) [expr {$inputs == 1 && $outputs == 1 && $has_a && ![$master isSequential]}]
  }
  return $single_input_cache($name)
}

# the next scan input or scan_out behind a net, through buffers and inverters that repair may have added
proc next_in_chain {net} {
  set front [list $net]
  for {set depth 0} {$depth < 12 && [llength $front]} {incr depth} {
    set following {}
    foreach net $front {
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          return [list "" [$bterm getName]]
        }
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD"} {
          return [list $inst ""]
        }
        if {$pin eq "A" && [single_input [$inst getMaster]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend following [$output getNet]
            }
          }
        }
      }
    }
    set front $following
  }
  return {"" ""}
}

set chained {}
for {set chain 0} {$chain <= $scan_chain_pclk} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "scan_in\[$chain\] drives nothing"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set clocks {}
  set reached ""
  while {$length < 100000} {
    lassign [next_in_chain $net] next reached
    if {$reached ne "" || $next eq ""} {
      break
    }
    dict set clocks [clock_of $next] 1
    dict set chained [$next getName] $chain
    incr length
    set net [[$next findITerm Q] getNet]
  }
  if {$reached ne "scan_out\[$chain\]"} {
    fail "scan chain $chain ends at '$reached' after $length flops"
  }
  if {[dict size $clocks] != 1} {
    fail "scan chain $chain crosses clocks: [dict keys $clocks]"
  }
  set expected [expr {$chain == $scan_chain_pclk ? "pclk" : "clk"}]
  if {[lindex [dict keys $clocks] 0] ne $expected} {
    fail "scan chain $chain is on [dict keys $clocks], not $expected"
  }
  puts "scan chain $chain: $length flops on [dict keys $clocks]"
}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && ![string match *clkp* [[$inst getMaster] getName]] && ![dict exists $chained [$inst getName]]} {
    fail "scan flop [$inst getName] is in no chain"
  }
}

if {$failures} {
  puts "floorplan check: $failures failures"
  exit 1
}
puts "floorplan check passed"
