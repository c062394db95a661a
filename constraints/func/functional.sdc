set mode_dir [file dirname [file normalize [info script]]]
source /opt/signoff/sdc.tcl

source [file join $mode_dir clocks.sdc]
source [file join $mode_dir environment.sdc]
source [file join $mode_dir test.sdc]
source [file join $mode_dir ports_core.sdc]
source [file join $mode_dir ports_apb.sdc]
source [file join $mode_dir crossings.sdc]
source [file join $mode_dir resets.sdc]
