set top $::env(TOP)
foreach lib [concat $::env(CELL_LIB) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $top

set macro_pattern sky130_sram_*
set checked_pins {csb0 web0 wmask0* addr0* din0*}

proc cell_name {instance} {
    get_property [get_property $instance liberty_cell] name
}

# registers and their asynchronous set and clear pins
set registers {}
foreach register [all_registers -cells] {
    dict set registers [get_full_name $register] {}
}
foreach pin [all_registers -async_pins] {
    dict lappend registers [get_full_name [get_cells -of_objects $pin]] $pin
}

# walk back from each macro input to the registers behind it
set found {}
set visited {}
set macros [get_cells -filter "ref_name =~ $macro_pattern"]
if {![llength $macros]} {
    puts "FAIL: no instance of $macro_pattern in $top"
    exit 1
}
foreach macro $macros {
    set pending {}
    foreach name $checked_pins {
        foreach pin [get_pins -of_objects $macro -filter "lib_pin_name =~ $name && direction == input"] {
            lappend pending [list $pin [get_full_name $pin]]
        }
    }
    while {[llength $pending]} {
        set pending [lassign $pending item]
        lassign $item pin origin
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net]} continue
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            set instance [get_cells -of_objects $driver]
            set name [get_full_name $instance]
            if {[dict exists $visited $name]} continue
            dict set visited $name 1
            if {[dict exists $registers $name]} {
                dict set found $name $origin
            } elseif {![string match $macro_pattern [cell_name $instance]]} {
                foreach input [get_pins -of_objects $instance -filter "direction == input"] {
                    lappend pending [list $input $origin]
                }
            }
        }
    }
}

# a set or clear pin may only be tied off
set faults 0
dict for {name origin} $found {
    foreach pin [dict get $registers $name] {
        set net [get_nets -quiet -of_objects $pin]
        set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
        set ports [get_ports -quiet -of_objects $net]
        set tied [expr {[llength $drivers] > 0 && ![llength $ports]}]
        foreach driver $drivers {
            set instance [get_cells -of_objects $driver]
            if {[llength [get_pins -of_objects $instance -filter "direction == input"]]} {
                set tied 0
            }
        }
        if {!$tied} {
            puts "FAIL: [get_full_name $pin] ([cell_name [get_cells $name]]) on net [get_full_name $net] reaches $origin"
            incr faults
        }
    }
}

puts "[llength $macros] macros, [dict size $found] registers in the cones of their inputs, $faults with a live set or clear"
if {$faults || ![dict size $found]} {
    exit 1
}
exit 0
