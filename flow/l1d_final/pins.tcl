source [file join [file dirname [info script]] .. l1d pins.tcl]
source [file join [file dirname [info script]] .. common base_pins.tcl]
