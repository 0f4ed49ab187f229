set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

# bank memories by master, in bank order
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    lappend memories [$inst getName]
  }
}
set memories [lsort -dictionary $memories]
set master [[$block findInst [lindex $memories 0]] getMaster]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]

# two columns of four at the east edge, stacked about the middle of the core
# Memories one above the other stand four rows apart. Abutted, their obstructions and supply pins on M4
# meet, which the router reports as too near.
set site 0.054
set row 0.27
set channel 4.0
set gap [expr {4 * $row}]
set outer_x [expr {$core_lx + floor(($core_ux - $width - $core_lx) / $site) * $site}]
set inner_x [expr {$core_lx + floor(($outer_x - $channel - $width - $core_lx) / $site) * $site}]
set stack_height [expr {4 * $height + 3 * $gap}]
set stack_y [expr {$core_ly + round(($core_uy - $core_ly - $stack_height) / 2 / $row) * $row}]
set column_x [list $inner_x $outer_x]
set index 0
foreach name $memories {
  set x [lindex $column_x [expr {$index / 4}]]
  set y [expr {$stack_y + ($index % 4) * ($height + $gap)}]
  place_macro -macro_name $name -location [list $x $y] -orientation R0
  incr index
}

# the outer column's pins need the whole channel
set channel_lx [expr {$inner_x + $width}]
odb::dbBlockage_create $block [expr {round($channel_lx * $dbu)}] [expr {round($stack_y * $dbu)}] \
  [expr {round($outer_x * $dbu)}] [expr {round(($stack_y + $stack_height) * $dbu)}]
