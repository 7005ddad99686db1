# CLOCK TREE WITH TRUNK (PRE_CTS_TCL)
source [file join [file dirname [info script]] macro_clocks_off.tcl]
source [file join [file dirname [info script]] clock_trunk.tcl]
