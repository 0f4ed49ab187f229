source [file join [file dirname [info script]] queries.tcl]

set block [ord::get_db_block]
set bands [band_rows $block]
set west [[$block getCoreArea] xMin]
set dbu [$block getDbUnitsPerMicron]
set east [band_east_edge $block [expr {2 * $dbu}]]

# column of each stage across the band, west to east; the return stages run back west
set columns {
  i 0.03  s1 0.11  s2 0.19  s3 0.27  c1 0.35  c2 0.43  c3 0.51  d 0.59
  b0 0.67  b1 0.75  b2 0.83  b3 0.92
  dl0 0.67  dl1 0.75  dl2 0.83  dl3 0.92  r1 0.92  r2 0.50  r3 0.03
}

# free stretches of each row, between the taps and the memories' cut rows
set fixed [dict create]
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend fixed [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# The grid's via stacks from the rails to each M9 strap cover the pins beneath them. Under a stack the
# router finds no way into a locked flop's pins and leaves shorts, so no sliced flop comes within two
# sites of a stack.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set stacks [dict create]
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
        dict set stacks [list [expr {[$box xMin] - 2 * $site_width}] [expr {[$box xMax] + 2 * $site_width}]] 1
      }
    }
  }
}
foreach row [$block getRows] {
  foreach span [dict keys $stacks] {
    dict lappend fixed [[$row getBBox] yMin] $span
  }
}
puts "slice: [dict size $stacks] via stack columns kept clear"

set free [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set low [expr {max([$box xMin], $west)}]
  set high [expr {min([$box xMax], $east)}]
  set stretches {}
  set taken [expr {[dict exists $fixed [$box yMin]] ? [lsort -integer -index 0 [dict get $fixed [$box yMin]]] : {}}]
  foreach span $taken {
    lassign $span from to
    if {$from > $low} {
      lappend stretches [list $low [expr {min($from, $high)}]]
    }
    set low [expr {max($low, $to)}]
  }
  if {$high > $low} {
    lappend stretches [list $low $high]
  }
  dict lappend free [$box yMin] [list [$row getOrient] [$box xMin] $stretches]
}

# flops by band, each stage in order of its lane or position index
set flops_by_bit [dict create]
foreach flop [sliced_flops $block] {
  lassign $flop inst stage bit
  dict lappend flops_by_bit $bit [list $inst $stage [string map {\\ {}} [$inst getName]]]
}

# each flop takes the free site nearest its column in one of its band's rows
set placed 0
dict for {bit flops} $flops_by_bit {
  lassign [dict get $bands $bit] band_low band_high
  set rows {}
  foreach y [dict keys $free] {
    if {$y >= $band_low && $y < $band_high} {
      lappend rows $y
    }
  }
  foreach flop [lsort -dictionary -index 2 $flops] {
    lassign $flop inst stage
    if {![dict exists $columns $stage]} {
      error "slice: no column for stage $stage of [$inst getName]"
    }
    set width [[$inst getMaster] getWidth]
    set target [expr {$west + round([dict get $columns $stage] * ($east - $west)) - $width / 2}]
    set best {}
    foreach y $rows {
      set index 0
      foreach segment [dict get $free $y] {
        lassign $segment orient origin stretches
        set stretch_index 0
        foreach stretch $stretches {
          lassign $stretch low high
          set x [expr {min(max($target, $low), $high - $width)}]
          set x [expr {$origin + (($x - $origin) / $site_width) * $site_width}]
          if {$x >= $low && $x + $width <= $high} {
            set cost [expr {abs($x - $target)}]
            if {$best eq "" || $cost < [lindex $best 0]} {
              set best [list $cost $y $index $stretch_index $x $orient]
            }
          }
          incr stretch_index
        }
        incr index
      }
    }
    if {$best eq ""} {
      error "slice: no room for [$inst getName] in the band of bit $bit"
    }
    lassign $best cost y index stretch_index x orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
    incr placed

    # split the stretch around the flop
    set segments [dict get $free $y]
    lassign [lindex $segments $index] orient origin stretches
    lassign [lindex $stretches $stretch_index] low high
    set pieces {}
    if {$x > $low} {
      lappend pieces [list $low $x]
    }
    if {$high > $x + $width} {
      lappend pieces [list [expr {$x + $width}] $high]
    }
    set stretches [lreplace $stretches $stretch_index $stretch_index {*}$pieces]
    dict set free $y [lreplace $segments $index $index [list $orient $origin $stretches]]
  }
}
puts "slice: $placed flops fixed in 32 bands"
