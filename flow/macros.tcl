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
set site 0.054
set channel 4.0
set outer_x [expr {$core_lx + floor(($core_ux - $width - $core_lx) / $site) * $site}]
set inner_x [expr {$core_lx + floor(($outer_x - $channel - $width - $core_lx) / $site) * $site}]
set stack_y [expr {$core_ly + round(($core_uy - $core_ly - 4 * $height) / 2 / 0.27) * 0.27}]
set column_x [list $inner_x $outer_x]
set index 0
foreach name $memories {
  set x [lindex $column_x [expr {$index / 4}]]
  set y [expr {$stack_y + ($index % 4) * $height}]
  place_macro -macro_name $name -location [list $x $y] -orientation R0
  incr index
}

# the outer column's pins need the whole channel
set channel_lx [expr {$inner_x + $width}]
odb::dbBlockage_create $block [expr {round($channel_lx * $dbu)}] [expr {round($stack_y * $dbu)}] \
  [expr {round($outer_x * $dbu)}] [expr {round(($stack_y + 4 * $height) * $dbu)}]
