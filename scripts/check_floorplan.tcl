# openroad -exit scripts/check_floorplan.tcl with DEF, CONFIG and OUTLINE set in the environment
source [file join [file dirname [info script]] .. flow queries.tcl]

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach threshold {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${threshold}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set failures 0
proc verdict {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

# settings
proc read_settings {file} {
  set settings [dict create]
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*export\s+([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $handle
  return $settings
}
set config [read_settings $::env(CONFIG)]
set outline [read_settings $::env(OUTLINE)]

# outline: core as written, 1.5 times as tall as wide, 56% from the synthesized area
set core [$block getCoreArea]
set width [expr {([$core xMax] - [$core xMin]) / double($dbu)}]
set height [expr {([$core yMax] - [$core yMin]) / double($dbu)}]
set written [lmap value [dict get $outline CORE_AREA] {expr {round($value * $dbu)}}]
verdict outline [expr {$written eq [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]}] \
  "core [format %.3f $width] x [format %.3f $height] um, outline file $written"
verdict aspect [expr {abs($height / $width - 1.5) <= 0.27 / $width}] [format "%.4f" [expr {$height / $width}]]
set handle [open $::env(OUTLINE)]
set start_ok 0
set start_detail "no synthesized area in the outline file"
if {[regexp {cells ([0-9.]+) um2, macros ([0-9.]+) um2} [read $handle] -> cells macros]} {
  set start [expr {($cells + $macros) / ($width * $height)}]
  set start_ok [expr {abs($start - 0.56) <= 0.005}]
  set start_detail [format "%.1f%% at the start" [expr {100 * $start}]]
}
close $handle
verdict utilization $start_ok $start_detail
set area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match FILL* [$master getName]] && ![string match DECAP* [$master getName]]} {
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
}
puts [format "INFO placed utilization %.1f%%" [expr {100 * $area / $dbu / $dbu / ($width * $height)}]]

# threshold voltage: SLVT on at most 28% of the cells, fill, decaps and taps aside
set cells 0
set fastest 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILL|DECAP|TAPCELL)} [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr fastest
  }
}
verdict slvt_share [expr {$cells > 0 && $fastest <= 0.28 * $cells}] \
  [format "%d of %d cells, %.1f%%" $fastest $cells [expr {$cells > 0 ? 100.0 * $fastest / $cells : 0}]]

# memories: R0, two columns of four flush with the east edge, a 4 um channel, fixed
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    lappend memories $inst
  }
}
set columns [dict create]
set orient_ok 1
foreach inst $memories {
  set orient_ok [expr {$orient_ok && [$inst getOrient] eq "R0" && [$inst isFixed]}]
  dict lappend columns [[$inst getBBox] xMin] $inst
}
verdict memory_orientation [expr {[llength $memories] == 8 && $orient_ok}] "[llength $memories] memories, R0 and fixed: $orient_ok"
set column_x [lsort -integer [dict keys $columns]]
set counts [lmap x $column_x {llength [dict get $columns $x]}]
set columns_ok [expr {$counts eq {4 4}}]
if {$columns_ok} {
  set inner [[lindex [dict get $columns [lindex $column_x 0]] 0] getBBox]
  set outer [[lindex [dict get $columns [lindex $column_x 1]] 0] getBBox]
  set channel [expr {([$outer xMin] - [$inner xMax]) / double($dbu)}]
  set flush [expr {([$core xMax] - [$outer xMax]) / double($dbu)}]
  set columns_ok [expr {$channel >= 4.0 && $flush < 0.054}]
  set columns_detail [format "columns of %s, channel %.3f um, %.3f um from the east edge" $counts $channel $flush]
} else {
  set columns_detail "columns of $counts"
}
verdict memory_columns $columns_ok $columns_detail

# keep-outs: no cell within the 2 um halo of a memory, which takes in the channel
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach memory $memories {
    set halo [$memory getBBox]
    set margin [expr {2 * $dbu}]
    if {[$box xMax] > [$halo xMin] - $margin && [$box xMin] < [$halo xMax] + $margin &&
        [$box yMax] > [$halo yMin] - $margin && [$box yMin] < [$halo yMax] + $margin} {
      incr intruders
    }
  }
}
verdict keepouts [expr {$intruders == 0}] "$intruders cells inside a memory halo"

# pins: sides, order on the west edge, layers
set die [$block getDieArea]
set west_pins {}
set side_errors {}
set layer_errors {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
  if {![regexp {^M[1-7]$} [$layer getName]]} {
    lappend layer_errors "$name on [$layer getName]"
  }
  if {[regexp {^(req_|ret_|clk_core$|rst_core_n$)} $name]} {
    if {[$box xMin] != [$die xMin]} {
      lappend side_errors $name
    }
    lappend west_pins [list $name [$box yCenter]]
  } elseif {[$box yMax] != [$die yMax]} {
    lappend side_errors $name
  }
}
verdict pin_sides [expr {[llength $side_errors] == 0}] "[llength $side_errors] off their edge [lrange $side_errors 0 4]"
verdict pin_layers [expr {[llength $layer_errors] == 0}] "[llength $layer_errors] above M7 [lrange $layer_errors 0 4]"

set expected {}
for {set bit 0} {$bit < 32} {incr bit} {
  if {$bit == 16} {
    lappend expected control
  }
  for {set lane 0} {$lane < 8} {incr lane} {
    lappend expected "req_lane_data\[[expr {32 * $lane + $bit}]\]" "ret_lane_data\[[expr {32 * $lane + $bit}]\]"
  }
}
set seen {}
set middle {}
foreach pin [lsort -integer -index 1 $west_pins] {
  set name [lindex $pin 0]
  if {[regexp {_lane_data\[} $name]} {
    lappend seen $name
  } else {
    if {[lindex $seen end] ne "control"} {
      lappend seen control
    }
    if {$name in {clk_core rst_core_n}} {
      lappend middle [expr {abs([lindex $pin 1] - ([$die yMin] + [$die yMax]) / 2.0) / $dbu}]
    }
  }
}
verdict pin_order [expr {$seen eq $expected}] "west edge from bit 0 to 31, lanes interleaved about one control group"
verdict clock_pins [expr {[llength $middle] == 2 && [tcl::mathfunc::max {*}$middle] < 0.05 * $height}] \
  "clk_core and rst_core_n [lmap distance $middle {format %.2f $distance}] um from the middle"

# routing layers in the settings
verdict routing_layers [expr {[dict get $config MAX_ROUTING_LAYER] eq "M7"}] "signals up to [dict get $config MAX_ROUTING_LAYER]"

# every sliced flop inside its own band, fixed
set bands [band_rows $block]
set outside 0
set bits {}
set flops [sliced_flops $block]
foreach flop $flops {
  lassign $flop inst stage bit
  lassign [dict get $bands $bit] low high
  set box [$inst getBBox]
  if {[$box yMin] < $low || [$box yMax] > $high || ![$inst isFixed]} {
    incr outside
  }
  lappend bits $bit
}
verdict bands [expr {[llength $flops] > 0 && $outside == 0 && [llength [lsort -unique $bits]] == 32}] \
  "[llength $flops] sliced flops, $outside outside their band or not fixed"

# scan chains from scan_in to scan_out, one clock each, balanced; repair may have put buffers or
# inverters anywhere on a chain, so the next SI pin or scan_out is searched through up to twelve of them
# (hold repair put six between scan_in[9] and its first flop)
proc scan_successor {net} {
  set level [list $net]
  for {set depth 0} {$depth < 12 && [llength $level] > 0} {incr depth} {
    set next_level {}
    foreach net $level {
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          return [list port [$bterm getName]]
        }
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return [list flop $inst]
        }
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend next_level $output
          }
        }
      }
    }
    set level $next_level
  }
  return {none {}}
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set scan_limit $scan_flops
set chain_errors {}
set lengths {}
set stitched 0
set roots {}
for {set chain 0} {$chain < 17} {incr chain} {
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  set flops {}
  set step [expr {$net eq "NULL" ? {none {}} : [scan_successor $net]}]
  while {[lindex $step 0] eq "flop" && [llength $flops] <= $scan_limit} {
    set inst [lindex $step 1]
    lappend flops $inst
    set step [scan_successor [[$inst findITerm QN] getNet]]
  }
  if {$step ne [list port scan_out\[$chain\]]} {
    lappend chain_errors "chain $chain ends at '[lindex $step 1]'"
  }
  set clocks [lsort -unique [lmap inst $flops {clock_root $inst}]]
  if {[llength $clocks] != 1} {
    lappend chain_errors "chain $chain crosses clocks $clocks"
  }
  if {[llength $flops] > 0 && [is_first_stage [lindex $flops end] [lindex $clocks 0]]} {
    lappend chain_errors "chain $chain ends on a synchronizer's first stage"
  }
  lappend roots [lindex $clocks 0]
  lappend lengths [llength $flops]
  incr stitched [llength $flops]
}
set core_lengths [lrange $lengths 0 15]
verdict scan_chains [expr {[llength $chain_errors] == 0 && $roots eq [concat [lrepeat 16 clk_core] hclk]}] \
  "17 chains on [lsort -unique $roots], [llength $chain_errors] faults [lrange $chain_errors 0 3]"
verdict scan_balance [expr {[llength $core_lengths] == 16 &&
  [tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] <= 1}] "lengths $lengths"
verdict scan_coverage [expr {$stitched == $scan_flops}] "$stitched of $scan_flops scan flops on a chain"

puts [expr {$failures == 0 ? "floorplan check passed" : "floorplan check failed: $failures items"}]
exit [expr {$failures > 0}]
