source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_views.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

# The model carries the tree's own latency; the source latency belongs to the level above.
set_clock_latency -source 0 [all_clocks]

# One corner is loaded in each session, so that no arc of this view takes another corner's delays.
set corner $::env(CORNERS)
write_timing_model -corner $corner -library_name acu_$corner $::env(RESULTS_DIR)/acu_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/acu.lef
}
