# The grid generator drops the rail stacks within about 0.5 um of an M8 strap, those of the strap's own
# net at any strap width, and cuts any M8 strap back by as much from the stacks already built. So its own
# rails, M9 straps and stacks come first, and the M8 straps and their vias are added here.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m2 [$tech findLayer M2]
set m8 [$tech findLayer M8]
set m9 [$tech findLayer M9]

proc microns {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# rails, M9 straps and rail stacks of each net, and the memories' wide M8 straps
set rails [dict create]
set straps_m9 [dict create]
set stacks [dict create]
set wide_m8 {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via ne "NULL" && [[$via getBottomLayer] getName] eq "M2"} {
          dict lappend stacks $name [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
        continue
      }
      set layer [$box getTechLayer]
      if {$layer eq $m2 && [$box getWireShapeType] eq "FOLLOWPIN"} {
        dict lappend rails $name [list [expr {([$box yMin] + [$box yMax]) / 2}] [$box xMin] [$box xMax]]
      } elseif {$layer eq $m9} {
        dict lappend straps_m9 $name [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      } elseif {$layer eq $m8 && [$box getDY] >= [microns 0.5]} {
        lappend wide_m8 [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

# The generator's stack at one point, up to M8, is the pattern for the stacks from rail to strap. Its
# fill on M5 and M6 squares off the pads of vias of unlike shape, which M5 and M6 require (RECTONLY).
proc stack_pattern {net point} {
  lassign $point x y
  set vias {}
  set fill {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {([$box xMin] + [$box xMax]) / 2 != $x || ([$box yMin] + [$box yMax]) / 2 != $y} {
        continue
      }
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via ne "NULL" && [[$via getBottomLayer] getName] ni {M1 M8}} {
          lappend vias $via
        }
      } elseif {[$box getWireShapeType] eq "DRCFILL" && [[$box getTechLayer] getName] ne "M8"} {
        lappend fill [list [$box getTechLayer] [expr {[$box xMin] - $x}] [expr {[$box yMin] - $y}] \
          [expr {[$box xMax] - $x}] [expr {[$box yMax] - $y}]]
      }
    }
  }
  if {[llength $vias] != 6} {
    error "pdn_straps: the stack at $point on [$net getName] has [llength $vias] vias from M2 to M8, not 6"
  }
  return [list $vias $fill]
}

# Strap to M9 join: V8 cuts on the 0.114 um pitch of the rail stack's two cuts, which stand in the
# middle, over the strap's width and the M9 strap's.
proc join_via {block name m9_width half} {
  set via [$block findVia $name]
  if {$via ne "NULL"} {
    return $via
  }
  set tech [$block getTech]
  set cut [microns 0.04]
  set pitch [microns 0.114]
  set via [odb::dbVia_create $block $name]
  set rows [expr {($half - $cut / 2) / $pitch}]
  set columns [expr {($m9_width / 2 - $pitch / 2 - $cut / 2) / $pitch}]
  set reach [expr {$rows * $pitch + $cut / 2}]
  set span [expr {$columns * $pitch + $pitch / 2 + $cut / 2}]
  odb::dbBox_create $via [$tech findLayer M8] [expr {-$span}] [expr {-$half}] $span $half
  odb::dbBox_create $via [$tech findLayer M9] [expr {-$m9_width / 2}] [expr {-$reach}] [expr {$m9_width / 2}] $reach
  for {set row [expr {-$rows}]} {$row <= $rows} {incr row} {
    for {set column 0} {$column <= $columns} {incr column} {
      if {$row == 0 && $column == 0} {
        continue
      }
      foreach side {-1 1} {
        set x [expr {$side * ($pitch / 2 + $column * $pitch)}]
        set y [expr {$row * $pitch}]
        odb::dbBox_create $via [$tech findLayer V8] [expr {$x - $cut / 2}] [expr {$y - $cut / 2}] \
          [expr {$x + $cut / 2}] [expr {$y + $cut / 2}]
      }
    }
  }
  return $via
}

# One strap over every rail, of the rail's net. At 0.20 um the straps of the two nets, 0.27 um apart,
# keep 0.07 um of M8 between them.
set strap_width [microns 0.20]
set half [expr {$strap_width / 2}]

# the memories' M8 straps are 1 um wide, so the straps stop the wide-metal spacing short of them
set spacing_wide [microns 1.0]

set end_stretch [microns 2.7]

set other [dict create VDD VSS VSS VDD]
set joins [dict create]
set counts [dict create straps 0 joins 0 stacks 0]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set swire [lindex [$net getSWires] 0]
  set pattern [stack_pattern $net [lindex [dict get $stacks $name] 0]]
  foreach rail [dict get $rails $name] {
    lassign $rail y x_low x_high
    foreach shape $wide_m8 {
      lassign $shape left bottom right top
      if {$bottom < $y + $half + $spacing_wide && $top > $y - $half - $spacing_wide && $left > $x_low} {
        set x_high [expr {min($x_high, $left - $spacing_wide)}]
      }
    }
    odb::dbSBox_create $swire $m8 $x_low [expr {$y - $half}] $x_high [expr {$y + $half}] STRIPE
    dict incr counts straps

    # joins at every M9 strap of the net that the strap crosses
    set crossings {}
    foreach strap [dict get $straps_m9 $name] {
      lassign $strap left right bottom top
      if {$left >= $x_low && $right <= $x_high && $bottom <= $y && $top >= $y} {
        set width [expr {$right - $left}]
        if {![dict exists $joins $width]} {
          dict set joins $width [join_via $block "via8_9_strap_${width}_$strap_width" $width $half]
        }
        set x [expr {($left + $right) / 2}]
        odb::dbSBox_create $swire [dict get $joins $width] $x $y STRIPE
        lappend crossings $x
        dict incr counts joins
      }
    }
    if {$crossings eq ""} {
      error "pdn_straps: the M8 strap over the $name rail at y = [expr {$y / double([microns 1])}] um crosses no M9 strap"
    }

    # Stacks from rail to strap stand under the other net's M9 straps, whose columns the stacks of that
    # net already take from the signals, and in each end stretch longer than 2.7 um.
    set points {}
    foreach strap [dict get $straps_m9 [dict get $other $name]] {
      lassign $strap left right bottom top
      if {$left >= $x_low && $right <= $x_high && $bottom <= $y && $top >= $y} {
        lappend points [expr {($left + $right) / 2}]
      }
    }
    set feeds [lsort -integer [concat $crossings $points]]
    if {[lindex $feeds 0] - $x_low > $end_stretch} {
      lappend points [expr {($x_low + [lindex $feeds 0]) / 2}]
    }
    if {$x_high - [lindex $feeds end] > $end_stretch} {
      lappend points [expr {([lindex $feeds end] + $x_high) / 2}]
    }
    lassign $pattern vias fill
    foreach x $points {
      foreach via $vias {
        odb::dbSBox_create $swire $via $x $y STRIPE
      }
      foreach shape $fill {
        lassign $shape layer left bottom right top
        odb::dbSBox_create $swire $layer [expr {$x + $left}] [expr {$y + $bottom}] [expr {$x + $right}] [expr {$y + $top}] DRCFILL
      }
      dict incr counts stacks
    }
  }
}
puts "pdn_straps: [dict get $counts straps] M8 straps, [dict get $counts joins] joins to M9,\
  [dict get $counts stacks] stacks from rail to strap"
