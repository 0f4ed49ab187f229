source [file join [file dirname [info script]] padding.tcl]
source [file join [file dirname [info script]] hold_cells.tcl]
source [file join [file dirname [info script]] sram_derate.tcl]

# The stage's repair after the global route runs through the flow's own helper, which repairs setup and hold in
# one call, so the helper is wrapped to free the delay cells for hold alone.
if {[info commands ::flow_repair_timing_helper] eq ""} {
  rename ::repair_timing_helper ::flow_repair_timing_helper
  proc ::repair_timing_helper {args} {
    repair_setup_then_hold [list ::flow_repair_timing_helper {*}$args]
  }
}
detailed_placement

# The bands' east ends hold the bank pipelines and the return collector, and M6 also carries the outer memory
# column's pins there. The router fills the upper layers well, so they keep less reserve than the platform's
# quarter.
set_global_routing_layer_adjustment M2-M3 0.1
set_global_routing_layer_adjustment M4-M7 0.05
