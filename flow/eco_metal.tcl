read_db $::env(ECO_START_ODB)
set block [ord::get_db_block]
source $::env(ECO_PLAN)

proc eco_fail {message} {
  puts "eco: FAIL $message"
  exit 1
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return none
  }
  set box [$wire getBBox]
  return [list [$wire getLength] [$wire count] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# cells and wires as released
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set wires_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set wires_before [$net getName] [wire_signature $net]
  }
}

# Spares are taken within 40 um of their cone, about three cluster pitches. A x1 spare farther away puts
# long wire into the cone's path and takes a spare that a later fix there would need.
set reach [expr {40.0 * [$block getDefUnits]}]

# The leaves of the core clock's tree: nets behind buffers alone from clk_core that reach register clock
# pins. Spare flops are sinks on them from the tree's build, and a used spare keeps its leaf.
proc clock_leaves {} {
  global block
  set leaves [dict create]
  set queue [list [[$block findBTerm clk_core] getNet]]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(DFF|SDF)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        incr registers
      } elseif {[regexp {^BUF} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
    if {$registers > 0} {
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver ne "NULL" && [regexp {^BUF} [[$driver getMaster] getName]]} {
        dict set leaves [$net getName] 1
      }
    }
  }
  return $leaves
}
set clock_leaves [clock_leaves]
puts "eco: [dict size $clock_leaves] leaf nets in the tree of clk_core"

# every register clock pin as released, which the stage must leave as it is
set clocks_before [dict create]
foreach inst [$block getInsts] {
  set iterm [$inst findITerm CLK]
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    dict set clocks_before [$inst getName] [[$iterm getNet] getName]
  }
}

# free spares by kind: every input on a tie net of the cluster, a flop's clock on a leaf of clk_core's
# tree, the output open
set free [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_([a-z0-9]+?)(_\d)?$} [$inst getName] -> cluster kind]} {
    continue
  }
  if {$kind eq "tie"} {
    continue
  }
  set unused 1
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {$kind eq "flop" && [[$iterm getMTerm] getName] eq "CLK"} {
      if {[$iterm getNet] eq "NULL" || ![dict exists $clock_leaves [[$iterm getNet] getName]]} {
        set unused 0
      }
      continue
    }
    if {[$iterm isInputSignal] && ([$iterm getNet] eq "NULL" || ![string match spare_${cluster}_tie*_lo [[$iterm getNet] getName]])} {
      set unused 0
    }
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set unused 0
    }
  }
  if {$unused} {
    dict lappend free $kind $inst
  }
}
foreach kind [lsort [dict keys $free]] {
  puts "eco: [llength [dict get $free $kind]] free $kind spares"
}
if {[dict size $free] == 0} {
  eco_fail "the layout holds no free spare cell (spare_<N>_<kind>)"
}

proc compare_names {a b} {
  return [string compare [[$a getInst] getName] [[$b getInst] getName]]
}

# the net that a plan reference names in the layout
set new_nets [dict create]
proc layout_net {kind name pin} {
  global block new_nets
  switch $kind {
    pin {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        eco_fail "leaf $name is not in the layout"
      }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        eco_fail "leaf $name/$pin has no net in the layout"
      }
      # A buffer that the leaf drives, where there is one, takes the new load, so that a register's own
      # output pin (req_ready's, for one) is not slowed.
      set net [$iterm getNet]
      foreach load [lsort -command compare_names [$net getITerms]] {
        if {[$load isInputSignal] && [regexp {^BUF} [[[$load getInst] getMaster] getName]]} {
          foreach output [[$load getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              return [$output getNet]
            }
          }
        }
      }
      return $net
    }
    port {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        eco_fail "port $name is not in the layout"
      }
      set net [$bterm getNet]
      # an input's own buffer, where it has one, drives the new load; the hold repair may have made it a delay cell
      set loads [$net getITerms]
      if {[llength $loads] == 1 && [regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        foreach iterm [[[lindex $loads 0] getInst] getITerms] {
          if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
          }
        }
      }
      return $net
    }
    net {
      if {![dict exists $new_nets $name]} {
        if {[$block findNet $name] ne "NULL"} {
          eco_fail "net $name exists already"
        }
        set net [odb::dbNet_create $block $name]
        $net setSigType SIGNAL
        dict set new_nets $name $net
      }
      return [dict get $new_nets $name]
    }
  }
  eco_fail "unknown reference $kind $name $pin"
}

# Spares and their tie nets are dont_touch in the release, so each edited object is freed for the edit
# and marked again after it.
set held {}
proc free_to_edit {object} {
  global held
  if {$object ne "NULL" && [$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend held $object
  }
}

# each new register and the spare flop that holds it, for the equivalence check's pairing
set pairs [open $::env(ECO_PAIRS) w]

global_route -start_incremental

# each mapped gate on the nearest free spare of its kind to its cone
set touched [dict create]
set used {}
foreach gate $eco_gates {
  lassign $gate name kind connections anchors
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach anchor $anchors {
    set inst [$block findInst $anchor]
    if {$inst eq "NULL"} {
      eco_fail "cone cell $anchor is not in the layout"
    }
    lassign [center $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  if {$count == 0} {
    eco_fail "gate $name has no placed leaf to stand near"
  }
  set cx [expr {$sum_x / $count}]
  set cy [expr {$sum_y / $count}]
  set best NULL
  set best_distance 0
  set candidates {}
  if {[dict exists $free $kind]} {
    set candidates [dict get $free $kind]
  }
  foreach spare $candidates {
    lassign [center $spare] x y
    set distance [expr {hypot($x - $cx, $y - $cy)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $spare
      set best_distance $distance
    }
  }
  set units [$block getDefUnits]
  if {$best eq "NULL" || $best_distance > $reach} {
    set where [format "(%.1f, %.1f) um" [expr {$cx / $units}] [expr {$cy / $units}]]
    if {$best eq "NULL"} {
      eco_fail "no free $kind spare is left for gate $name of the cone at $where ([llength $used] spares taken)"
    }
    eco_fail [format "no free %s spare within %.0f um of the cone at %s for gate %s, the nearest is %.1f um away (%d free, %d spares taken)" \
      $kind [expr {$reach / $units}] $where $name [expr {$best_distance / $units}] [llength $candidates] [llength $used]]
  }
  dict set free $kind [lsearch -all -inline -not -exact $candidates $best]
  free_to_edit $best
  foreach connection $connections {
    lassign $connection pin reference_kind reference_name reference_pin
    set net [layout_net $reference_kind $reference_name $reference_pin]
    set iterm [$best findITerm $pin]
    if {$iterm eq "NULL"} {
      eco_fail "[$best getName] has no pin $pin"
    }
    if {[$iterm getNet] ne "NULL"} {
      dict set touched [[$iterm getNet] getName] 1
    }
    free_to_edit [$iterm getNet]
    free_to_edit $net
    $iterm disconnect
    $iterm connect $net
    dict set touched [$net getName] 1
  }
  lappend used [$best getName]
  puts [format "eco: gate %s %s on %s, %.1f um from its cone" $name $kind [$best getName] [expr {$best_distance / $units}]]
  if {$kind eq "flop"} {
    puts "eco: register $name on [$best getName], clocked from leaf [[[$best findITerm CLK] getNet] getName]"
    puts $pairs "[$best getName] $name"
  }
}
close $pairs

# each changed register takes its new next state
foreach register $eco_registers {
  lassign $register name reference_kind reference_name reference_pin
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    eco_fail "register $name is not in the layout"
  }
  set iterm [$inst findITerm D]
  set old [$iterm getNet]
  set net [layout_net $reference_kind $reference_name $reference_pin]
  free_to_edit $inst
  free_to_edit $old
  free_to_edit $net
  $iterm disconnect
  $iterm connect $net
  dict set touched [$old getName] 1
  dict set touched [$net getName] 1
  puts "eco: $name D from [$old getName] to [$net getName]"
}

foreach object $held {
  $object setDoNotTouch 1
}

# new and changed nets lose their wires and are routed again
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $used] spares used, [dict size $touched] nets routed again: [lsort [dict keys $touched]]"
global_route -end_incremental
detailed_route -output_drc $::env(ECO_REPORTS)/eco_metal_route_drc.rpt -verbose 1

drt::check_drc -output_file $::env(ECO_REPORTS)/eco_metal_drc.rpt
set handle [open $::env(ECO_REPORTS)/eco_metal_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $handle]]
close $handle
puts "eco: $violations violations after the route"
if {$violations > 0} {
  eco_fail "$violations routing violations remain (eco_metal_drc.rpt)"
}

# no cell added, removed, moved, turned or resized
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {![dict exists $cells_before $name]} {
    lappend changed "added $name"
  } elseif {[dict get $cells_before $name] ne $now} {
    lappend changed "changed $name: [dict get $cells_before $name] -> $now"
  }
  dict unset cells_before $name
}
foreach name [dict keys $cells_before] {
  lappend changed "removed $name"
}
if {[llength $changed] > 0} {
  eco_fail "cells differ from the release: [lrange $changed 0 9]"
}
puts "eco: cells unchanged ([llength [$block getInsts]] instances with their masters, places and orientations)"

# every register clock pin on its released net
set moved {}
foreach inst [$block getInsts] {
  set iterm [$inst findITerm CLK]
  set now ""
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    set now [[$iterm getNet] getName]
  }
  set before ""
  if {[dict exists $clocks_before [$inst getName]]} {
    set before [dict get $clocks_before [$inst getName]]
  }
  if {$now ne $before} {
    lappend moved "[$inst getName]: $before -> $now"
  }
}
if {[llength $moved] > 0} {
  eco_fail "clock pins differ from the release: [lrange $moved 0 9]"
}
puts "eco: clock pins unchanged ([dict size $clocks_before] pins on their released nets)"

# nets whose wires differ, the router's neighbours included
set rerouted {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne [wire_signature $net]} {
    lappend rerouted $name
  }
}
set neighbours {}
foreach name $rerouted {
  if {![dict exists $touched $name]} {
    lappend neighbours $name
  }
}
puts "eco: [llength $rerouted] nets with new wires, [llength $neighbours] of them neighbours: [lrange $neighbours 0 19]"

write_db $::env(ECO_ODB)
puts "eco: done"
