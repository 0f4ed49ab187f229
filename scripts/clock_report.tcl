# CORNER (slow or fast), ODB or DEF, SDC, optional SPEF; BAR_PCT and BAR_PS tighten the port register bar
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER)
set process [dict get {slow SS fast FF} $corner]
foreach threshold {RVT LVT SLVT} {
  foreach library [list AO_${threshold}_${process}_nldm_211120.lib.gz INVBUF_${threshold}_${process}_nldm_220122.lib.gz \
      OA_${threshold}_${process}_nldm_211120.lib.gz SIMPLE_${threshold}_${process}_nldm_211120.lib.gz \
      SEQ_${threshold}_${process}_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$library
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

if {[info exists ::env(ODB)]} {
  read_db $::env(ODB)
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach threshold {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${threshold}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeregfile_128x64.lef
  read_def $::env(DEF)
}
set block [ord::get_db_block]

# constraints of the built tree, with scan held off as in functional operation
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
source $platform/setRC.tcl
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# The bar is met within either share of the period or the fixed time, whichever is larger.
set bar_pct [expr {[info exists ::env(BAR_PCT)] ? $::env(BAR_PCT) : 5.0}]
set bar_ps [expr {[info exists ::env(BAR_PS)] ? $::env(BAR_PS) : 30.0}]

# registers on port paths: those that take an input's data through logic, and those that drive an output
proc is_register {inst} {
  return [expr {[$inst findITerm CLK] ne "NULL" && [$inst findITerm GCLK] eq "NULL"}]
}
set skipped scan_en
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend skipped [get_full_name $source]
  }
}
set port_registers {}
set seen {}
set forward {}
set backward {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getName] in $skipped || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    lappend forward $net
  } else {
    lappend backward $net
  }
}
while {[llength $forward] > 0} {
  set net [lindex $forward end]
  set forward [lrange $forward 0 end-1]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]} {
      continue
    }
    if {[is_register $inst]} {
      if {[[$iterm getMTerm] getName] eq "D"} {
        dict set port_registers [$inst getName] 1
      }
    } elseif {![dict exists $seen [$inst getName]]} {
      dict set seen [$inst getName] 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend forward [$output getNet]
        }
      }
    }
  }
}
set seen {}
while {[llength $backward] > 0} {
  set net [lindex $backward end]
  set backward [lrange $backward 0 end-1]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] || [[$inst getMaster] isBlock]} {
      continue
    }
    if {[is_register $inst]} {
      dict set port_registers [$inst getName] 1
    } elseif {![dict exists $seen [$inst getName]]} {
      dict set seen [$inst getName] 1
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend backward [$input getNet]
        }
      }
    }
  }
}
if {[dict size $port_registers] == 0} {
  puts "FAIL ports: no register found on a port path"
  exit 1
}

# latency of each register's rising edge, midway between early and late
set failures 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  set period [get_property $clock period]
  set latencies {}
  set memories {}
  foreach pin [all_registers -edge_triggered -clock_pins -clock $clock] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    set cell [$inst getName]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      puts "FAIL $name $corner: no arrival at [get_full_name $pin]"
      incr failures
      continue
    }
    set latency [expr {($early + $late) / 2.0}]
    if {[[$inst getMaster] isBlock]} {
      lappend memories $latency
    } else {
      lappend latencies [list $cell $latency]
    }
  }
  if {[llength $latencies] == 0} {
    puts "FAIL $name $corner: no register clock pin"
    incr failures
    continue
  }

  set values [lmap entry $latencies {lindex $entry 1}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "%s %s: %d registers, insertion %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
    $name $corner [llength $values] $low $high $mean [expr {$high - $low}]]
  if {[llength $memories] > 0} {
    puts [format "%s %s: %d memory clock pins at %.1f to %.1f ps" $name $corner [llength $memories] \
      [tcl::mathfunc::min {*}$memories] [tcl::mathfunc::max {*}$memories]]
  }

  set bar [expr {max($bar_pct / 100.0 * $period, $bar_ps)}]
  set worst ""
  set count 0
  foreach entry $latencies {
    lassign $entry cell latency
    if {[dict exists $port_registers $cell]} {
      incr count
      set offset [expr {$latency - $mean}]
      if {$worst eq "" || abs($offset) > abs([lindex $worst 1])} {
        set worst [list $cell $offset]
      }
      if {abs($offset) > $bar} {
        puts [format "FAIL %s %s: port register %s at %+.1f ps from the mean" $name $corner $cell $offset]
        incr failures
      }
    }
  }
  if {$count == 0} {
    puts "FAIL $name $corner: no port register"
    incr failures
    continue
  }
  puts [format "%s %s: %d port registers, worst %s at %+.1f ps from the mean, bar %.1f ps" \
    $name $corner $count [lindex $worst 0] [lindex $worst 1] $bar]
}

if {$failures > 0} {
  puts "clock report: $failures failures"
  exit 1
}
puts "clock report: pass"
