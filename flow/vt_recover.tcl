# Leakage recovery on the routed database: an SLVT cell goes to its LVT twin where every path through it keeps
# VT_RECOVER_SLACK of setup slack afterwards. The twins differ only in their implant layers, so the wires stay.
# Timing is the routed repair's: its extraction read by each corner, the SRAM's delays taken
# ECO_SRAM_LATE_DERATE times late. Flops, cells on clock nets or on the ports' paths and dont_touch cells stay
# as they are.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
}
if {[info exists ::env(ECO_SRAM_LATE_DERATE)]} {
  set_timing_derate -late $::env(ECO_SRAM_LATE_DERATE) -cell_delay [get_lib_cells */fakeregfile_128x64]
}
set margin $::env(VT_RECOVER_SLACK)

proc vt_counts {} {
  set counts [dict create SLVT 0 LVT 0 RVT 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] getType] ne "CORE"} continue
    foreach {suffix vt} {_SL SLVT _L LVT _R RVT} {
      if {[string match *_ASAP7_75t$suffix $master]} {
        dict incr counts $vt
        break
      }
    }
  }
  return $counts
}

proc violators {} {
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s.*\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return $pins
}

set original [dict create]
foreach inst [$block getInsts] {
  dict set original [$inst getName] [[$inst getMaster] getName]
}

set setup_before [worst_slack -max]
set hold_before [worst_slack -min]

# Hold can fall too: a swapped load on a launching net speeds its driver. Every end within the guard keeps its hold.
set hold_guard $::env(VT_RECOVER_HOLD_GUARD)
set guarded [dict create]
foreach pin [sta::endpoints] {
  set slack [get_property $pin slack_min]
  if {$slack < $hold_guard} {
    dict set guarded [get_full_name $pin] $slack
  }
}
proc hold_losses {guarded} {
  set lost {}
  dict for {name slack} $guarded {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports $name]
    }
    if {[get_property $pin slack_min] < $slack - 0.001} {
      lappend lost $name
    }
  }
  return $lost
}
set electrical [violators]
puts "vt: before: [vt_counts], worst setup [format %.2f $setup_before], worst hold [format %.2f $hold_before]"

# candidates, the most slack first: an SLVT logic cell with no pin on a clock net. A flop would change its own
# setup and hold and its clock leaf's load, which the checks here read at outputs only.
proc output_slack {outputs} {
  set slack 1e30
  foreach pin $outputs {
    set slack [expr {min($slack, [get_property $pin slack_max])}]
  }
  return $slack
}
# The cells on the ports' paths keep their threshold voltage too. The ports' budgets are the chip's, and a
# metal-only ECO that taps one of those paths needs the room: with them swapped, the register-adding trial left
# req_ready 12.5 ps short of its budget at 833 ps in the read-back (run e9).
set port_cells [dict create]
foreach cell [concat [get_fanin -to [all_outputs] -only_cells -flat] [get_fanout -from [all_inputs -no_clocks] -only_cells -flat]] {
  dict set port_cells [string map {\\ {}} [get_full_name $cell]] 1
}
set candidates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_SL $master] || [$inst isDoNotTouch] || [[$inst getMaster] isSequential]} continue
  if {[dict exists $port_cells [string map {\\ {}} [$inst getName]]]} continue
  set outputs {}
  set clock 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getSigType] eq "CLOCK"} {
      set clock 1
    }
    if {[$iterm isOutputSignal]} {
      lappend outputs [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  if {$clock || [llength $outputs] == 0} continue
  # each corner has its own library of the twin; any one names the cell
  set twin [lindex [get_lib_cells -quiet */[string range $master 0 end-2]L] 0]
  if {$twin eq ""} {
    error "vt: no LVT twin of $master"
  }
  lappend candidates [list [output_slack $outputs] [$inst getName] $master $twin $outputs]
}
set candidates [lsort -real -decreasing -index 0 $candidates]

# One cell at a time: its paths' slack is read again after the swap, and the swap is taken back below the margin.
set ::swapped [dict create]
set refused 0
foreach candidate $candidates {
  lassign $candidate slack name master twin outputs
  if {[output_slack $outputs] < $margin} continue
  set cell [get_cells $name]
  replace_cell $cell $twin
  if {[output_slack $outputs] < $margin} {
    replace_cell $cell [lindex [get_lib_cells */$master] 0]
    incr refused
  } else {
    dict set ::swapped $name $master
  }
}
puts "vt: [dict size $::swapped] of [llength $candidates] SLVT cells to LVT, $refused taken back at once"

# A swap also changes its drivers' load and its fanout's input slews, so a path that runs beside a swapped cell
# can lose slack too. Every swapped cell on a net of the worst path's cells goes back, until the worst path keeps
# the margin, or, where the database had less, that slack less 1 ps: a path two nets from a swapped cell moves by
# hundredths of a picosecond (run vt1).
proc take_back {names} {
  set back 0
  foreach name $names {
    if {[dict exists $::swapped $name]} {
      replace_cell [get_cells $name] [lindex [get_lib_cells */[dict get $::swapped $name]] 0]
      dict unset ::swapped $name
      incr back
    }
  }
  return $back
}
proc neighbours {cells} {
  set names {}
  foreach cell $cells {
    foreach net [get_nets -quiet -of_objects [get_pins -of_objects $cell]] {
      foreach pin [get_pins -quiet -of_objects $net] {
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell ne ""} {
          lappend names [get_full_name $cell]
        }
      }
    }
  }
  return [lsort -unique $names]
}
set floor [expr {min($margin, $setup_before - 1.0)}]
set restored 0
for {set round 0} {[worst_slack -max] < $floor && $round < 2000} {incr round} {
  set path [lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1] 0]
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell ne ""} {
      lappend cells [get_full_name $cell]
    }
  }
  set cells [lsort -unique $cells]
  set back [take_back $cells]
  if {$back == 0} {
    set back [take_back [neighbours [get_cells $cells]]]
  }
  if {$back == 0} {
    error "vt: FAIL worst setup [worst_slack -max] under [format %.2f $floor] with no swapped cell on or beside its path"
  }
  incr restored $back
}
puts "vt: $restored cells taken back on $round worst paths"

# slew and capacitance: the swapped cells on a net with a new violation go back
proc new_violators {before} {
  set new {}
  foreach pin [violators] {
    if {$pin ni $before} {
      lappend new $pin
    }
  }
  return $new
}
set electrical_before $electrical
set electrical [new_violators $electrical_before]
if {[llength $electrical] > 0} {
  set back [take_back [neighbours [get_cells -quiet -of_objects [get_pins -quiet $electrical]]]]
  puts "vt: $back cells taken back at slew or capacitance violations"
  incr restored $back
}

# the swapped cells on and beside the hold path of each guarded end that lost hold go back
proc take_back_hold {guarded} {
  set lost [hold_losses $guarded]
  if {[llength $lost] == 0} {
    return 0
  }
  set cells {}
  foreach name $lost {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports $name]
    }
    set path [lindex [find_timing_paths -to $pin -path_delay min] 0]
    foreach point [get_property $path points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {$cell ne ""} {
        lappend cells [get_full_name $cell]
      }
    }
  }
  set back [take_back [neighbours [get_cells [lsort -unique $cells]]]]
  puts "vt: $back cells taken back at [llength $lost] ends that lost hold"
  return $back
}

# A later swap beside a swapped cell can take its paths under the margin, and a guarded end can lose hold: such
# cells go back, until none is left.
proc under_margin {margin} {
  set names {}
  dict for {name master} $::swapped {
    set cell [get_cells $name]
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      if {[get_property $pin slack_max] < $margin} {
        lappend names $name
        break
      }
    }
  }
  return $names
}
for {set round 0} {$round < 20} {incr round} {
  set back [take_back [under_margin $margin]]
  incr back [take_back_hold $guarded]
  if {$back == 0} break
  incr restored $back
}
puts "vt: $restored cells taken back in all"

# The checks read the database, not the script's own list: every cell whose master changed went from SLVT to its
# LVT twin and keeps the margin on every path through it; setup keeps the floor, hold what it had, and no net
# gains a slew or capacitance violation.
set setup_after [worst_slack -max]
set hold_after [worst_slack -min]
puts "vt: after: [vt_counts], worst setup [format %.2f $setup_after], worst hold [format %.2f $hold_after]"
report_check_types -max_slew -max_capacitance -violators
set changed 0
set failures {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $original $name]} {
    lappend failures "$name is new"
    continue
  }
  set was [dict get $original $name]
  if {$master eq $was} continue
  incr changed
  if {![string match *_ASAP7_75t_SL $was] || $master ne "[string range $was 0 end-2]L" || [[$inst getMaster] isSequential]} {
    lappend failures "$name went from $was to $master"
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      lappend failures "$name is on the clock net [[$iterm getNet] getName]"
    }
  }
  if {[dict exists $port_cells [string map {\\ {}} $name]]} {
    lappend failures "$name is on a port's path"
  }
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
    if {[get_property $pin slack_max] < $margin - 0.01} {
      lappend failures "[get_full_name $pin] keeps [format %.2f [get_property $pin slack_max]] ps"
    }
  }
}
if {[llength $failures] > 0} {
  puts "vt: FAIL [llength $failures] of $changed changed cells: [lrange $failures 0 9]"
}
if {$setup_after < $floor - 0.01} {
  lappend failures setup
  puts "vt: FAIL worst setup [format %.2f $setup_after] under [format %.2f $floor]"
}
set lost [hold_losses $guarded]
if {$hold_after < $hold_before || [llength $lost] > 0} {
  lappend failures hold
  puts "vt: FAIL worst hold [format %.2f $hold_after] against [format %.2f $hold_before] before, [llength $lost] guarded ends lost hold: [lrange $lost 0 9]"
}
set electrical [new_violators $electrical_before]
if {[llength $electrical] > 0} {
  lappend failures electrical
  puts "vt: FAIL new slew or capacitance violations at [lrange $electrical 0 9]"
}
if {[llength $failures] > 0} {
  error "vt: FAIL"
}
if {$changed != [dict size $::swapped]} {
  error "vt: FAIL $changed cells changed, [dict size $::swapped] listed"
}

set handle [open $::env(REPORTS_DIR)/5_5_vt_swapped.txt w]
dict for {name master} $::swapped {
  puts $handle "$name $master"
}
close $handle
puts "vt: [dict size $::swapped] cells to LVT"
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
