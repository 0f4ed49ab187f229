set block [ord::get_db_block]
set db [ord::get_db]

# leaf buffers of the core clock's free tree, those that drive register clock pins
set leaves {}
set nets [list [[$block findBTerm clk_core] getNet]]
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[regexp {^(BUF|INV|CKINV)} [$master getName]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    } elseif {[$iterm getMTerm] eq [$master findMTerm CLK] && [string match SDF* [$master getName]]} {
      if {$driver ne "" && [regexp {^BUF} [[$driver getMaster] getName]]} {
        lappend leaves $driver
      }
    }
  }
}
set leaves [lsort -unique $leaves]

# Each memory's clock pins get a buffer of their own beside them, so that their load stays off the
# registers' leaves. Hung on a leaf net two buffers below the port, as in release 1.1, the memories were
# clocked at about 200 ps at SS, with B2's registers, after 90 ps of wire from the leaf to the memory column.
# The read into B2 then missed at 833 ps with the memory's delays taken 1.5 times late. The banks listed in
# MEMORY_CLOCK_TRUNK now hang on a trunk of their own, a buffer beside the tree's root fed from the clock
# port's net, which clocks them about 100 ps before B2's registers. The others keep the leaf feed.
set buffer_master [$db findMaster BUFx12f_ASAP7_75t_L]
set memories {}
set west_edge [[$block getCoreArea] xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend memories [list [$inst getName] $inst]
    set west_edge [expr {min($west_edge, [[$inst getBBox] xMin])}]
  }
}
set trunk_memories [expr {[info exists ::env(MEMORY_CLOCK_TRUNK)] ? $::env(MEMORY_CLOCK_TRUNK) : {}}]

# the trunk's buffer stands beside the root buffer, on the port's net
set trunk ""
if {[llength $trunk_memories] > 0} {
  set port_net [[$block findBTerm clk_core] getNet]
  set root ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
      set root [$iterm getInst]
    }
  }
  if {$root eq ""} {
    error "memory clocks: no buffer on the clock port's net"
  }
  set trunk_buffer [odb::dbInst_create $block [$db findMaster BUFx16f_ASAP7_75t_L] memory_clock_trunk_buffer]
  set trunk [odb::dbNet_create $block memory_clock_trunk]
  $trunk setSigType CLOCK
  [$trunk_buffer findITerm A] connect $port_net
  [$trunk_buffer findITerm Y] connect $trunk
  set location [$root getLocation]
  $trunk_buffer setLocation [lindex $location 0] [expr {[lindex $location 1] + 2 * [[$root getMaster] getHeight]}]
  $trunk_buffer setPlacementStatus PLACED
}

# The buffers stand 6 um west of the memories. Nearer, at the rows' east end where the rails are fed from
# the west alone, the strongest buffers drew the deepest drop on VSS.
set gap [expr {6 * [$block getDbUnitsPerMicron]}]
set depth 2
set index 0
foreach memory [lsort -dictionary -index 0 $memories] {
  set inst [lindex $memory 1]
  set pin [[$inst findITerm rclk] getBBox]
  set x [expr {$west_edge - $gap - [$buffer_master getWidth]}]
  set y [$pin yMin]
  set best ""
  foreach leaf $leaves {
    set box [$leaf getBBox]
    set distance [expr {abs([$box xCenter] - $x) + abs([$box yCenter] - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $leaf]
    }
  }
  set feed [[[lindex $best 1] findITerm A] getNet]
  set chain [list $feed]
  while {[$feed getBTerms] eq ""} {
    set driver ""
    foreach iterm [$feed getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
      error "memory clocks: the tree above [$feed getName] does not reach clk_core through buffers"
    }
    set feed [[$driver findITerm A] getNet]
    set chain [linsert $chain 0 $feed]
  }
  set feed [lindex $chain [expr {min($depth, [llength $chain] - 1)}]]
  if {[regexp {g_bank\[([0-9]+)\]} [string map {\\ {}} [lindex $memory 0]] -> bank] && $bank in $trunk_memories} {
    set feed $trunk
  }
  set buffer [odb::dbInst_create $block $buffer_master memory_clock_buffer_$index]
  set net [odb::dbNet_create $block memory_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  foreach name {rclk wclk} {
    [$inst findITerm $name] connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr index
}
if {$trunk ne "" && [llength [$trunk getITerms]] < 2} {
  error "memory clocks: no memory on the trunk"
}
puts "memory clocks: $index memories hung on the tree, banks $trunk_memories on the trunk"
global_connect
detailed_placement

# Spare flops, now on leaves of the tree, are held from here on, so that no repair resizes or removes them.
foreach inst [$block getInsts] {
  if {[regexp {^spare_[0-9]+_flop$} [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# Port budgets follow the tree, so the constraints are read again now that it is built.
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
source [file join [file dirname [info script]] sram_derate.tcl]
source [file join [file dirname [info script]] hold_cells.tcl]

repair_setup_then_hold repair_timing_helper
detailed_placement
check_placement -verbose
