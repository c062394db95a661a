set mode_dir [file dirname [file normalize [info script]]]
set func_dir [file join [file dirname $mode_dir] func]
source /opt/signoff/sdc.tcl

source [file join $mode_dir clocks.sdc]
source [file join $func_dir environment.sdc]
source [file join $mode_dir test.sdc]

# functional ports and crossings keep their functional budgets while the chains shift, and the resets
# take the tester's bound of the shift mode
source [file join $func_dir ports_core.sdc]
source [file join $func_dir ports_apb.sdc]
source [file join $func_dir crossings.sdc]
source [file join $mode_dir resets.sdc]
