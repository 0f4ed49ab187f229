source [file join [file dirname [info script]] queries.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set west [$core xMin]
set ::spare_east [band_east_edge $block [expr {2 * $dbu}]]
set ::site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set site_width $::site_width
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# cluster contents, each half on a tie cell of its own
set lower {
  tie TIELOx1 nand2_0 NAND2x1 nand2_1 NAND2x1 nor2_0 NOR2x1 nor2_1 NOR2x1 inv_0 INVx1 inv_1 INVx1 buf BUFx2
}
set upper {
  tie_b TIELOx1 ao21 AO21x1 oa21 OA21x2 ao22 AO22x1 xor2 XOR2x2 flop DFFHQNx1
}
set gap $site_width

# Grid over the standard-cell area, west of the bank stages' first column. East of it the bands' ends hold
# the bank pipelines, where the global route overflows most, so no fixed cell is added there. The easternmost
# clusters serve the bank stages from 25 um at most.
set columns 6
set rows 9
set grid_east [expr {$west + round($::env(SPARE_GRID_EAST) * ($::spare_east - $west))}]
set grid_x [expr {($grid_east - $west) / $columns}]
set grid_y [expr {([$core yMax] - [$core yMin]) / $rows}]
puts [format "spares: %d x %d clusters, pitch %.2f x %.2f um" $columns $rows \
  [expr {double($grid_x) / $dbu}] [expr {double($grid_y) / $dbu}]]

# Sites taken by cells that stay put (taps, sliced flops) and by the via stacks from the rails to the M9
# straps, two sites either side, as in the slice: a fixed cell under a stack can leave pins with no access.
set ::spare_taken [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER} && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend ::spare_taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set ::spare_stacks {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      if {[[$via getBottomLayer] getName] eq "M2"} {
        lappend ::spare_stacks [list [expr {[$box xMin] - 2 * $site_width}] [expr {[$box xMax] + 2 * $site_width}]]
      }
    }
  }
}
set ::spare_stacks [lsort -unique $::spare_stacks]

# rows by their lower edge, with the row's own extent
set ::spare_rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set ::spare_rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

proc span_free {y low high} {
    if {![dict exists $::spare_rows $y]} {
    return 0
  }
  lassign [dict get $::spare_rows $y] row_low row_high
  if {$low < $row_low || $high > [expr {min($row_high, $::spare_east)}]} {
    return 0
  }
  set spans $::spare_stacks
  if {[dict exists $::spare_taken $y]} {
    set spans [concat $spans [dict get $::spare_taken $y]]
  }
  foreach span $spans {
    lassign $span from to
    if {$from < $high && $to > $low} {
      return 0
    }
  }
  return 1
}

# Each cell takes the free site nearest its cluster's grid point. The east ends of the bands are full of
# sliced flops and stack columns, so a cluster there spreads over the neighbouring rows.
proc nearest_free {target_x target_y width reach_x reach_y} {
  global site_width
  set best ""
  for {set step 0} {$step < $reach_x} {incr step $site_width} {
    if {$best ne "" && $step >= [lindex $best 0]} {
      break
    }
    foreach y [dict keys $::spare_rows] {
      set distance [expr {abs($y - $target_y)}]
      if {$distance > $reach_y || ($best ne "" && $step + $distance >= [lindex $best 0])} {
        continue
      }
      lassign [dict get $::spare_rows $y] row_low
      foreach x [list [expr {$target_x + $step}] [expr {$target_x - $step - $width}]] {
        set x [expr {$row_low + (($x - $row_low) / $site_width) * $site_width}]
        if {[span_free $y $x [expr {$x + $width}]]} {
          set best [list [expr {$step + $distance}] $x $y]
        }
      }
    }
  }
  return $best
}

# Each spare flop is a sink of the core clock before the tree is built, so the tree builder clocks it from
# a nearby leaf and an ECO that uses it leaves the tree as it is. The flop stays free of dont_touch here,
# since the tree builder must move its clock pin to a leaf; the tree step marks it after the build.
set clock_net [[$block findBTerm clk_core] getNet]

set clusters 0
for {set j 0} {$j < $rows} {incr j} {
  for {set i 0} {$i < $columns} {incr i} {
    set target_x [expr {$west + round(($i + 0.5) * $grid_x)}]
    set target_y [expr {[$core yMin] + round(($j + 0.5) * $grid_y)}]

    # cells of each half on their own tie cell, outputs open
    foreach cells [list $lower $upper] {
      set tie_net ""
      foreach {kind name} $cells {
        set master [$db findMaster ${name}_ASAP7_75t_R]
        set width [expr {[$master getWidth] + $gap}]
        set best [nearest_free $target_x $target_y $width $grid_x $grid_y]
        if {$best eq ""} {
          error "spares: no room for cluster $clusters near ([expr {$target_x / $dbu}], [expr {$target_y / $dbu}]) um"
        }
        lassign $best cost x y
        set inst [odb::dbInst_create $block $master spare_${clusters}_$kind]
        $inst setOrient [lindex [dict get $::spare_rows $y] 2]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        if {$name eq "TIELOx1"} {
          set tie_net [odb::dbNet_create $block spare_${clusters}_${kind}_lo]
          [$inst findITerm L] connect $tie_net
        } elseif {$name eq "DFFHQNx1"} {
          [$inst findITerm CLK] connect $clock_net
          [$inst findITerm D] connect $tie_net
        } else {
          foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
              $iterm connect $tie_net
            }
          }
        }
        if {$name ne "DFFHQNx1"} {
          $inst setDoNotTouch 1
        }
        dict lappend ::spare_taken $y [list $x [expr {$x + $width}]]
      }
      $tie_net setDoNotTouch 1
    }
    incr clusters
  }
}
global_connect
puts "spares: $clusters clusters placed and fixed"
