source flow/settings.tcl
source flow/common.tcl
load_stage pdn

set db [ord::get_db]
set block [ord::get_db_block]
set scan_en_net [$block findNet scan_en]
if {$scan_en_net eq "NULL"} {
  error "no scan_en net"
}

# swap each flop for its muxed-D twin, with the scan enable tied to scan_en and the
# scan input to the flop's own output until the chains are stitched by location
set swapped 0
set kept {}
set unmapped {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_map $master_name]} {
    if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match *clkp* $master_name]} {
      lappend unmapped "[$inst getName] $master_name"
    }
    continue
  }
  set name [$inst getName]
  set excluded 0
  foreach pattern $scan_exclude {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {$excluded} {
    lappend kept $name
    continue
  }
  set scan_master [$db findMaster [dict get $scan_map $master_name]]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $scan_en_net
  [$inst findITerm SCD] connect [[$inst findITerm Q] getNet]
  incr swapped
}
if {[llength $unmapped]} {
  error "registers without a scan twin: [lrange $unmapped 0 9]"
}
puts "scan flops swapped $swapped, kept [llength $kept]"
foreach name $kept {
  puts "not scanned $name"
}

global_connect

save_stage scan_insert
