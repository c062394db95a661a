# core clock period of the 104 MHz grades
set core_period 9.615

source [file join [file dirname [file normalize [info script]]] functional.sdc]
