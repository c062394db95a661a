# core clock period of the 120 MHz grade, for the functional bounds that hold while the chains shift
set core_period 8.333

source [file join [file dirname [file dirname [file normalize [info script]]]] shift shift.sdc]
