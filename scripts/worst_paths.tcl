# Worst paths of a sign-off run, for its record. Reads the run's own database, parasitics and Liberty
# list, times one mode at one corner with the committed constraints, and prints the worst endpoints and
# the worst path's stages with each stage's cell and wire delay.

set out $::env(SIGNOFF_OUT)
set mode $::env(MODE)
set corner $::env(CORNER)
set side $::env(SIDE)
set count $::env(COUNT)
set sdc $::env(SDC)

# the run's Liberty list, read off its timing script
set script [file join $out timing $mode $corner sta.tcl]
set handle [open $script]
set text [read $handle]
close $handle
if {![regexp -line {^set ::so::libs \[list (.*)\]$} $text -> libraries]} {
  puts "FAIL worst_paths: no Liberty list in $script"
  exit 1
}

suppress_message STA 1212
foreach library $libraries {
  read_liberty $library
}
read_db [file join $out layout final.odb]
read_spef [file join $out parasitics $corner.spef]

set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
set ::clock_tree_built 1
foreach file $sdc {
  source $file
}
foreach clock [all_clocks] {
  set_propagated_clock $clock
}

# worst endpoints
set ends [sta::find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
if {[llength $ends] == 0} {
  puts "FAIL worst_paths: no $side path in $mode at $corner"
  exit 1
}
set ends [lrange [lsort -real -command {apply {{a b} {expr {[$a slack] < [$b slack] ? -1 : 1}}}} $ends] 0 [expr {$count - 1}]]
set check [dict get {max setup min hold} $side]
puts "$check $mode $corner: worst endpoints"
puts [format "%9s  %-46s %s" "slack ps" startpoint endpoint]
foreach end $ends {
  set start [get_full_name [get_property $end startpoint]]
  set finish [get_full_name [get_property $end endpoint]]

  # the memory has a typical view only, so a path through it is an estimate
  set note ""
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    if {![$pin is_top_level_port] && [string match fakeregfile* [get_name [[$pin instance] cell]]]} {
      set note "  (through the SRAM: estimate)"
    }
  }
  puts [format "%9.1f  %-46s %s%s" [expr {[$end slack] * 1e12}] $start $finish $note]
}

# stages of the worst path: the delay into an input pin is the wire's, into an output pin the cell's
set worst [lindex $ends 0]
set points [get_property $worst points]

# point arrivals come in the constraints' time unit
set to_ps [expr {[sta::unit_scale time] / 1e-12}]
puts ""
puts "$check $mode $corner: stages of the worst path"
puts [format "%-52s %-24s %8s %8s" pin cell "cell ps" "wire ps"]
set previous ""
set cell_total 0.0
set wire_total 0.0
foreach point $points {
  set pin [get_property $point pin]
  set arrival [get_property $point arrival]
  if {$previous ne ""} {
    set delay [expr {($arrival - $previous) * $to_ps}]
    set instance [$pin instance]
    if {[$pin is_top_level_port]} {
      set master port
    } else {
      set master [get_name [$instance cell]]
    }
    if {[sta::pin_direction $pin] eq "output"} {
      puts [format "%-52s %-24s %8.1f %8s" [get_full_name $pin] $master $delay ""]
      set cell_total [expr {$cell_total + $delay}]
    } else {
      puts [format "%-52s %-24s %8s %8.1f" [get_full_name $pin] $master "" $delay]
      set wire_total [expr {$wire_total + $delay}]
    }
  } else {
    puts [format "%-52s %-24s launch at %.1f ps" [get_full_name $pin] [get_name [[$pin instance] cell]] [expr {$arrival * $to_ps}]]
  }
  set previous $arrival
}
puts "the launch arrival holds the clock's insertion and the register's clock-to-output"
puts [format "cell %.1f ps, wire %.1f ps, slack %.1f ps" $cell_total $wire_total [expr {[$worst slack] * 1e12}]]
