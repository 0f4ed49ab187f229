# tclsh tests/cases/handoff_arc_removed.tcl GOOD.lib BAD.lib: req_lane_data[0] loses its setup and hold arcs
lassign $argv good bad
set handle [open $good]
set lines [split [read $handle] \n]
close $handle

set kept {}
set removed 0
set in_pin 0
set skip_depth 0
foreach line $lines {
  if {$skip_depth > 0} {
    incr skip_depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    continue
  }
  if {[regexp {^\s*pin\("req_lane_data\[0\]"\)\s*\{} $line]} {
    set in_pin 1
  } elseif {$in_pin && [regexp {^\s*timing\(\)\s*\{} $line]} {
    set skip_depth 1
    incr removed
    continue
  } elseif {$in_pin && [regexp {^\s*pin\(} $line]} {
    set in_pin 0
  }
  lappend kept $line
}
if {$removed == 0} {
  puts stderr "no timing group of req_lane_data\[0\] in $good"
  exit 1
}
set handle [open $bad w]
puts -nonewline $handle [join $kept \n]
close $handle
puts "removed $removed timing groups of req_lane_data\[0\]"
