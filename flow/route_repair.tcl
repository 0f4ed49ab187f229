# Where the router leaves violations, the cells around each one get two sites of room on each side and are
# placed again, and the nets at the cells that moved are routed anew. Where the bank and return columns are
# packed, the router alone leaves a few hundred that it cannot clear.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt

# A route that stops with violations is first taken up where it stopped, with no cell moved, by a second call
# of the router. At the band ends that cleared a few hundred, where moving the cells around them made more.
set report [open $drc_report]
set count [regexp -all {violation type:} [read $report]]
close $report
if {$count > 0} {
  puts "route repair: $count violations, routed again in place"
  detailed_route -output_drc $drc_report -verbose 1
}
for {set round 1} {$round <= 3} {incr round} {
  set report [open $drc_report]
  set markers {}
  foreach line [split [read $report] \n] {
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      lappend markers [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
    }
  }
  close $report
  puts "route repair, round $round: [llength $markers] violations"
  if {[llength $markers] == 0} {
    break
  }

  set reach [expr {round(1.0 * $dbu)}]
  set crowded {}
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set box [$inst getBBox]
    foreach marker $markers {
      lassign $marker x0 y0 x1 y1
      if {[$box xMax] > $x0 - $reach && [$box xMin] < $x1 + $reach && [$box yMax] > $y0 - $reach && [$box yMin] < $y1 + $reach} {
        lappend crowded $inst
        break
      }
    }
  }

  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getLocation]
  }
  remove_fillers
  global_route -start_incremental
  set_placement_padding -instances [lmap inst $crowded {$inst getName}] -left 2 -right 2
  detailed_placement
  set touched [dict create]
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] ne [$inst getLocation]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set touched [$net getName] $net
        }
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "route repair, round $round: [llength $crowded] cells given room, [dict size $touched] nets routed again"
  global_route -end_incremental
  filler_placement $::env(FILL_CELLS)
  global_connect
  detailed_route -output_drc $drc_report -verbose 1
}
