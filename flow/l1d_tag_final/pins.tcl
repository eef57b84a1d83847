source [file join [file dirname [info script]] .. l1d_tag pins.tcl]
source [file join [file dirname [info script]] .. common base_pins.tcl]
