set platform $::env(FLOW_HOME)/platforms/asap7
foreach threshold {RVT LVT SLVT} {
  foreach library [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_${threshold}_SS_nldm_*.lib*]] {
    read_liberty $library
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_db $::env(ODB)

# Every constraint must name something, and every port and endpoint must be constrained. The timer only
# warns, so its messages are counted through a log file.
set log_file $::env(CONSTRAINTS_LOG)
log_begin $log_file
read_sdc $::env(SDC)
check_setup -verbose
log_end
set handle [open $log_file]
set text [read $handle]
close $handle

# The spare flops have their clock pins tied low until an ECO uses them, so they alone may be unclocked.
set spare_flops 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^spare_[0-9]+_flop$} [$inst getName]]} {
    incr spare_flops
  }
}
set unclocked_spares [regexp -all -line {^  spare_[0-9]+_flop/CLK$} $text]
if {[regexp -line {^Warning: There are ([0-9]+) unclocked register/latch pins\.$} $text -> unclocked] &&
    $unclocked == $unclocked_spares && $unclocked == $spare_flops} {
  regsub -line {^Warning: There are [0-9]+ unclocked register/latch pins\.$} $text {} text
}
set timing_warnings [regexp -all -line {^(\[WARNING STA-[0-9]+\]|Warning:) } $text]
if {$timing_warnings > 0} {
  error "constraints: $timing_warnings warnings, see $log_file"
}

# placement
check_placement -verbose

# memories fixed, inside the core and apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {![$inst isFixed] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro [$inst getName] is not fixed inside the core"
    }
    foreach other $memories {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        error "macros [$inst getName] and [$other getName] overlap"
      }
    }
    lappend memories $inst
  }
}

# supplies
foreach net {VDD VSS} {
  check_power_grid -net $net
}
puts "placed design checked: constraints, placement, [llength $memories] macros, supplies"
