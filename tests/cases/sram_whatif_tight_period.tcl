# a period of 600 ps, which no bank's read meets
set ::env(CORE_PERIOD) 600
source [file join [file dirname [info script]] .. .. scripts sram_whatif.tcl]
