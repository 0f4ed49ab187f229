source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
source [file join [file dirname [info script]] padding.tcl]

# The nets in the violations that a route left lose their wires and are routed again. Extraction refuses
# a layout with a short.
proc route_violations {report} {
  set block [ord::get_db_block]
  drt::check_drc -output_file $report
  set handle [open $report]
  set text [read $handle]
  close $handle
  set count [regexp -all -line {^violation type:} $text]
  set nets [dict create]
  foreach {match sources} [regexp -all -inline -line {srcs: (.*)$} $text] {
    foreach source $sources {
      if {[regexp {^net:(.*)$} $source -> name] && $name ni {VDD VSS}} {
        dict set nets $name 1
      }
    }
  }
  foreach name [dict keys $nets] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  if {$count > 0} {
    global_route -start_incremental
    global_route -end_incremental
    detailed_route -output_drc $report -verbose 1
    drt::check_drc -output_file $report
    set handle [open $report]
    set count [regexp -all -line {^violation type:} [read $handle]]
    close $handle
  }
  return $count
}

set left [route_violations $::env(REPORTS_DIR)/5_4_eco_drc_before.rpt]
puts "eco: $left violations after the route"

# extracted parasitics, read by each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_before.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_before.spef
}
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# The repair on extracted wires takes the SRAM's delays ECO_SRAM_LATE_DERATE times late, as the repairs from the
# clock tree on do, so that the read into B2 passes in the what-if of an SRAM as slow as the kit's own cells at SS.
if {[info exists ::env(ECO_SRAM_LATE_DERATE)]} {
  set_timing_derate -late $::env(ECO_SRAM_LATE_DERATE) -cell_delay [get_lib_cells */fakeregfile_128x64]
  report_worst_slack -max
}

# cells as they stand, to find the nets that the round touches
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

# one round of repair on the routed design
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)

# Hold from scan_in reads up to 5 ps better here than at sign-off, which refers the port's budget to a register
# picked at each corner (run t1: 12.6 ps here, 8.0 ps at sign-off), so the chains' first flops are repaired with
# that much more uncertainty.
set first_flops 0
foreach port [get_ports scan_in*] {
  foreach pin [get_fanout -from $port -endpoints_only -flat] {
    set_clock_uncertainty -hold [expr {$::env(ECO_HOLD_UNCERTAINTY) + $::env(ECO_SCAN_IN_HOLD_ALLOWANCE)}] \
      [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_register_clock == 1"]
    incr first_flops
  }
}
puts "eco: $first_flops chain inputs with the scan_in hold allowance"
report_worst_slack -min

# Hold is repaired only where the margin is missed. Called without need, the repair pads ends that meet
# it narrowly, a thousand buffers and their rerouting for no gain at sign-off. The router's own option that keeps
# it to the ends that miss comes from the make include (ECO_HOLD_REPAIR_ARGS).
if {[worst_slack -min] < $::env(ECO_HOLD_MARGIN)} {
  unset_dont_use $::env(HOLD_BUFFER_CELLS)
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$::env(ECO_HOLD_REPAIR_ARGS)
  set_dont_use $::env(HOLD_BUFFER_CELLS)
}

# the standing cells stay locked while new and resized ones settle
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus [lindex [dict get $before $name] 2]
  }
}

# the wires of every net at a new, moved or resized cell are routed again
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lrange [dict get $before $name] 0 1] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental
filler_placement $::env(FILL_CELLS)
global_connect
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_route_drc.rpt -verbose 1

set left [route_violations $::env(REPORTS_DIR)/5_4_eco_drc.rpt]
puts "eco: $left violations after the repair"

# Extraction drops the router's patches, so the database is written first. The constraints stay as the route
# left them, without the repair's SRAM derate.
orfs_write_db $::env(RESULTS_DIR)/5_route.odb

# timing on the final wires
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
}
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -violators
