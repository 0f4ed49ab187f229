# a port register bar of 3 ps, which no tree meets
set ::env(BAR_PCT) 0.3
set ::env(BAR_PS) 3.0
source [file join [file dirname [info script]] .. .. scripts clock_report.tcl]
