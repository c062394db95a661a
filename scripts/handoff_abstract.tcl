source scripts/handoff_common.tcl
set lef $::env(HANDOFF_LEF)
set netlist $::env(HANDOFF_NETLIST)
set supply_netlist $::env(HANDOFF_SUPPLY_NETLIST)

read_db $::env(LAYOUT)
write_abstract_lef -bloat_occupied_layers $lef.part

# The chip's power mesh runs on met5 across the block and joins the block's straps, which are its
# supply pins, so met5 is left open outside them.
set channel [open $lef.part]
set lines [split [read $channel] \n]
close $channel
set kept {}
set section ""
set removed 0
foreach line $lines {
  set words [string trim $line]
  if {$words eq "OBS"} {
    set section obstruction
  } elseif {$section ne "" && $words eq "END"} {
    set section ""
  } elseif {$section ne "" && [regexp {^LAYER (\S+) ;$} $words -> layer]} {
    set section [expr {$layer eq "met5" ? "met5" : "obstruction"}]
  }
  if {$section eq "met5"} {
    incr removed
    continue
  }
  lappend kept $line
}
puts "met5 obstruction lines removed: $removed"
set channel [open $lef.part w]
puts -nonewline $channel [join $kept \n]
close $channel
finish_view $lef

write_verilog $netlist.part
finish_view $netlist
write_verilog -include_pwr_gnd $supply_netlist.part
finish_view $supply_netlist
