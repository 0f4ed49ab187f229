set results $::env(RESULTS)
set period $::env(CORE_PERIOD)
set sram_cell fakeregfile_128x64
set late 1.5
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]

# table of both corners
if {$corner eq ""} {
  set figures {}
  foreach part {SS FF} {
    set file [file join $results $part.dict]
    if {![file exists $file]} {
      puts "FAIL sram_whatif: no $part results in $file"
      puts "sram what-if: FAIL, $part not timed"
      exit 1
    }
    set handle [open $file]
    dict for {bank classes} [read $handle] {
      dict set figures $bank [dict merge [expr {[dict exists $figures $bank] ? [dict get $figures $bank] : {}}] $classes]
    }
    close $handle
  }

  puts "sign-off run $::env(SIGNOFF_OUT), functional mode, clk_core $period ps, slack and arrival in ps"
  puts "The what-if takes the SRAM's delays and timing checks $late times late. Its early derates stay as the"
  puts "constraints give them, so hold moves only through a late check. Clock arrivals are late ones."
  puts ""
  puts [format "%-4s  %-17s  %-17s  %-17s  %-17s  %s" "" "read into b2" "into sram" "hold from sram" "hold into sram" "clock arrival"]
  puts [format "%-4s  %-17s  %-17s  %-17s  %-17s  %s" "" "SS setup" "SS setup" "FF" "FF" "SS"]
  puts [format "%-4s[string repeat "  %8s %8s" 5]" bank {*}[string repeat "sign-off what-if " 4] rclk "b2 mean"]
  set misses {}
  for {set bank 0} {$bank < 8} {incr bank} {
    set row [format "%-4s" $bank]
    foreach class {read_b2 into_sram hold_from hold_into} {
      append row " "
      foreach case {signoff whatif} {
        set slack [dict get $figures $bank $class $case]
        append row [format " %+8.1f" $slack]
        if {$slack < 0} {
          lappend misses "bank $bank $class $case [format %+.1f $slack]"
        }
      }
    }
    append row [format "  %8.1f %8.1f" [dict get $figures $bank rclk] [dict get $figures $bank b2_mean]]
    puts $row
  }

  puts ""
  puts "clock paths at SS, late arrival in ps, names in bank N within g_bank\[N\].u_bank, input pins by net"
  for {set bank 0} {$bank < 8} {incr bank} {
    puts "bank $bank sram: [dict get $figures $bank sram_path]"
    puts "bank $bank b2:   [dict get $figures $bank b2_path]"
  }

  puts ""
  foreach miss $misses {
    puts "FAIL sram_whatif: $miss"
  }
  if {[llength $misses]} {
    puts "sram what-if: FAIL [llength $misses] figures below 0 at $period ps"
    exit 1
  }
  puts "sram what-if: pass"
  exit 0
}

# the run's Liberty list, read off its timing script
set out $::env(SIGNOFF_OUT)
set script [file join $out timing func $corner sta.tcl]
if {![file exists $script]} {
  puts "FAIL sram_whatif: no timing script $script"
  exit 1
}
set handle [open $script]
set text [read $handle]
close $handle
if {![regexp -line {^set ::so::libs \[list (.*)\]$} $text -> libraries]} {
  puts "FAIL sram_whatif: no Liberty list in $script"
  exit 1
}

set database [file join $out layout final.odb]
set parasitics [file join $out parasitics $corner.spef]
foreach file [list $database $parasitics {*}$libraries] {
  if {![file exists $file]} {
    puts "FAIL sram_whatif: no $file"
    exit 1
  }
}

suppress_message STA 1212
suppress_message STA 1010
foreach library $libraries {
  read_liberty $library
}
read_db $database
read_spef $parasitics

set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_CORNER) $corner
set ::clock_tree_built 1
foreach file $::env(SDC) {
  source $file
}
foreach clock [all_clocks] {
  set_propagated_clock $clock
}

# one SRAM per bank, each with its Liberty view
set library_cells [get_lib_cells -quiet */$sram_cell]
if {[llength $library_cells] == 0} {
  puts "FAIL sram_whatif: no Liberty cell $sram_cell"
  exit 1
}
set banks {}
for {set bank 0} {$bank < 8} {incr bank} {
  set sram [get_cells -quiet "g_bank\[$bank\].u_bank.u_sram.u_macro"]
  if {[llength $sram] != 1 || [get_property $sram ref_name] ne $sram_cell} {
    puts "FAIL sram_whatif: no $sram_cell in bank $bank"
    exit 1
  }
  set registers [get_cells -quiet "g_bank\[$bank\].u_bank.b2_*"]
  if {[llength $registers] == 0} {
    puts "FAIL sram_whatif: no b2 registers in bank $bank"
    exit 1
  }
  dict set banks $bank [list $sram $registers]
}

proc worst_slack {side options} {
  set ends [sta::find_timing_paths -path_delay $side {*}$options -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    return ""
  }
  set worst [lindex $ends 0]
  foreach end $ends {
    if {[$end slack] < [$worst slack]} {
      set worst $end
    }
  }
  return [expr {[$worst slack] * 1e12}]
}

proc clock_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  return [expr {[$path arrival] * 1e12}]
}

# outputs by instance, the sink by pin, and the port's load and the input of the sink's driver by net
proc clock_path {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  set pins [lreverse [$path pins]]
  if {[get_full_name [lindex $pins 0]] eq [get_full_name $pin]} {
    set pins [lreverse $pins]
  }
  set stages {}
  set count [llength $pins]
  for {set index 0} {$index < $count} {incr index} {
    set point [lindex $pins $index]
    if {[$point is_top_level_port]} {
      continue
    } elseif {$index == $count - 1} {
      set label [get_name [$point instance]]/[$point port_name]
    } elseif {[sta::pin_direction $point] eq "output"} {
      set label [get_name [$point instance]]
    } elseif {$index == 1 || $index == $count - 3} {
      set label [get_full_name [$point net]]
    } else {
      continue
    }
    regsub {^g_bank\[[0-9]+\]\.u_bank\.} $label {} label
    lappend stages [format "%s %.1f" $label [clock_arrival $point]]
  }
  return [join $stages ", "]
}

# the sign-off derates, then the what-if: at FF only a hold check could move, and it keeps its early derate
set figures {}
foreach case {signoff whatif} {
  if {$case eq "whatif"} {
    set_timing_derate -late -cell_delay $late $library_cells
    set_timing_derate -late -cell_check $late $library_cells
  }
  dict for {bank objects} $banks {
    lassign $objects sram registers
    if {$corner eq "SS"} {
      set classes [list read_b2 max [list -from $sram -to $registers] into_sram max [list -to $sram]]
    } else {
      set classes [list hold_from min [list -from $sram -to $registers] hold_into min [list -to $sram]]
    }
    foreach {class side options} $classes {
      set slack [worst_slack $side $options]
      if {$slack eq ""} {
        puts "FAIL sram_whatif: bank $bank has no $class path at $corner"
        exit 1
      }
      dict set figures $bank $class $case $slack
    }
    if {$corner eq "SS" && $case eq "signoff" && [worst_slack max [list -from $sram]] < [dict get $figures $bank read_b2 signoff]} {
      puts "FAIL sram_whatif: the read of bank $bank reaches registers outside b2"
      exit 1
    }
  }
}

# a what-if that moves no setup slack was not applied
if {$corner eq "SS"} {
  dict for {bank classes} $figures {
    foreach class {read_b2 into_sram} {
      if {[dict get $classes $class whatif] >= [dict get $classes $class signoff]} {
        puts "FAIL sram_whatif: the derate did not move bank $bank $class"
        exit 1
      }
    }
  }
}

# clock arrivals and paths at SS
if {$corner eq "SS"} {
  dict for {bank objects} $banks {
    lassign $objects sram registers
    set clock_pins [get_pins "g_bank\[$bank\].u_bank.b2_*/CLK"]
    set arrivals {}
    foreach pin $clock_pins {
      lappend arrivals [list [clock_arrival $pin] $pin]
    }
    set mean [expr {[tcl::mathop::+ {*}[lmap pair $arrivals {lindex $pair 0}]] / [llength $arrivals]}]
    set typical [lindex [lsort -real -index 0 [lmap pair $arrivals {list [expr {abs([lindex $pair 0] - $mean)}] [lindex $pair 1]}]] 0 1]
    set rclk [get_pins [get_full_name $sram]/rclk]
    dict set figures $bank rclk [clock_arrival $rclk]
    dict set figures $bank b2_mean $mean
    dict set figures $bank sram_path [clock_path $rclk]
    dict set figures $bank b2_path [clock_path $typical]
  }
}

file mkdir $results
set handle [open [file join $results $corner.dict] w]
puts $handle $figures
close $handle
puts "sram what-if $corner: [dict size $figures] banks timed"
