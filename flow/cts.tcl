source flow/settings.tcl
source flow/common.tcl
load_corners place

set block [ord::get_db_block]
set_dont_use $dont_use
set_routing_layers -signal $routing_layers_signal -clock $routing_layers_clock
set_placement_padding -masters $tie_cell -left 1 -right 1

# registers that capture a macro's read data, up to three cells behind dout0
proc capture_flops {macro} {
  set front {}
  foreach iterm [$macro getITerms] {
    if {[string match dout0* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend front [$iterm getNet]
    }
  }
  set flops {}
  set seen {}
  for {set depth 0} {$depth < 3 && [llength $front]} {incr depth} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$inst eq $macro || [$iterm isOutputSignal] || [dict exists $seen $inst]} {
          continue
        }
        dict set seen $inst 1
        set master [$inst getMaster]
        if {[$master isSequential]} {
          lappend flops $inst
        } elseif {![$master isBlock]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set front $next
  }
  return $flops
}

# The macros give read data after the falling edge, so their clock pins leave the tree here and
# join the leaf net of the registers that capture that data once the tree is built.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set flops [capture_flops $inst]
  if {![llength $flops]} {
    error "no register captures the read data of [$inst getName]"
  }
  set pins {}
  foreach name {clk0 clk1} {
    set iterm [$inst findITerm $name]
    if {[$iterm getNet] ne "NULL"} {
      lappend pins $iterm
      $iterm disconnect
    }
  }
  lappend macro_clocks [list $inst $pins $flops]
}

clock_tree_synthesis -max_skew $cts_max_skew -max_sink_slew $cts_max_sink_slew

# A leaf net behind a clock gate would gate the macro too, so only leaf nets that reach the
# clock port through buffers and inverters alone may take a macro's clock pins.
proc gated_net {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set inst [$driver getInst]
    if {[string match *clkp* [[$inst getMaster] getName]]} {
      return 1
    }
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input $iterm
      }
    }
    if {$input eq ""} {
      return 0
    }
    set net [$input getNet]
  }
  return 1
}

set free_leaves {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  set net [$clock_pin getNet]
  if {![dict exists $free_leaves $net]} {
    dict set free_leaves $net [expr {![gated_net $net]}]
  }
}

# Each macro clock pin gets its own buffer beside it, fed from the net above the nearest free leaf.
# Hung on a leaf net, the pins pulled wires of up to 1.4 mm onto the registers' leaves, whose clock
# slew then reached 370 ps at the typical corner; the tree is balanced, so the net above any leaf
# arrives within its skew of the registers that capture the read data.
set core [$block getCoreArea]
set buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
proc in_keepout {x y} {
  global macro_halo
  set halo [dbu $macro_halo]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      if {$x > [$box xMin] - $halo && $x < [$box xMax] + $halo && $y > [$box yMin] - $halo && $y < [$box yMax] + $halo} {
        return 1
      }
    }
  }
  return 0
}
set macro_buffers 0
foreach entry $macro_clocks {
  lassign $entry inst pins flops
  set box [$inst getBBox]
  foreach iterm $pins {
    lassign [$iterm getAvgXY] found pin_x pin_y

    # nearest free leaf, by its driver
    set nearest ""
    set leaf ""
    dict for {net free} $free_leaves {
      if {!$free} {
        continue
      }
      foreach leaf_iterm [$net getITerms] {
        if {[$leaf_iterm isOutputSignal]} {
          lassign [$leaf_iterm getAvgXY] found x y
          set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
          if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
            set leaf $leaf_iterm
          }
        }
      }
    }
    if {$leaf eq ""} {
      error "no ungated clock leaf net for [$inst getName]"
    }
    set parent ""
    foreach input [[$leaf getInst] getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        set parent [$input getNet]
      }
    }

    # beside the pin, outside the halo: below or above an inner pin, to the side of an outer one
    set halo [dbu [expr {$macro_halo + 2.0}]]
    if {$pin_y > [$box yMin] && $pin_y < [$box yMax]} {
      set x [expr {$pin_x < ([$box xMin] + [$box xMax]) / 2 ? [$box xMin] - $halo : [$box xMax] + $halo}]
      set y $pin_y
    } elseif {abs($pin_y - [$box yMin]) < abs($pin_y - [$box yMax])} {
      set x $pin_x
      set y [expr {[$box yMin] - $halo}]
    } else {
      set x $pin_x
      set y [expr {[$box yMax] + $halo}]
    }
    if {$y <= [$core yMin] || $y >= [$core yMax]} {
      set x [expr {$pin_x - [$box xMin] < [$box xMax] - $pin_x ? [$box xMin] - $halo : [$box xMax] + $halo}]
      set y [expr {min(max($pin_y, [$core yMin] + $halo), [$core yMax] - $halo)}]
    }

    # Beside an abutted neighbour there are no rows, so the buffer goes to the band's edge of the macro.
    if {[in_keepout $x $y]} {
      set x $pin_x
      set y [expr {$pin_y > ([$box yMin] + [$box yMax]) / 2 ? [$box yMin] - $halo : [$box yMax] + $halo}]
    }

    set name [string map {\\ "" [ _ ] _ . _} [$inst getName]]_[[$iterm getMTerm] getName]
    set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_$name]
    set net [odb::dbNet_create $block clknet_macro_$name]
    $net setSigType CLOCK
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $parent
    [$buffer findITerm X] connect $net
    $iterm connect $net
    incr macro_buffers
    puts "macro pin [$inst getName]/[[$iterm getMTerm] getName] buffered from [$parent getName], [format %.0f [microns $nearest]] um from its leaf"
  }
}
global_connect
detailed_placement

# port budgets follow the tree
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_clock_skew -hold

# Slews are held well inside the later 0.9 ns limit here, where buffers are still cheap to place,
# and loads keep a margin for the wires that routing adds at the SRAM outputs.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# timing after the tree
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay min -scenes slow -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -fields {slew cap input_pins} -digits 3
report_check_types -max_slew -max_capacitance -violators
report_clock_skew
report_clock_skew -hold
report_design_area

save_stage cts
