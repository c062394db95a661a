# core clock period of the 120 MHz grade
set core_period 8.333

source [file join [file dirname [file dirname [file normalize [info script]]]] func functional.sdc]
