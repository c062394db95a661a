# core clock period of the 104 MHz grades, for the functional bounds that hold while the chains shift
set core_period 9.615

source [file join [file dirname [file normalize [info script]]] shift.sdc]
