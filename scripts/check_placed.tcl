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

set timing_warnings [regexp -all -line {^(\[WARNING STA-[0-9]+\]|Warning:) } $text]
if {$timing_warnings > 0} {
  error "constraints: $timing_warnings warnings, see $log_file"
}

# Spare flops are sinks of the core clock like every other register, with D on their cluster's tie.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk_core] getNet]
set spare_flops 0
foreach inst [$block getInsts] {
  if {![regexp {^spare_([0-9]+)_flop$} [$inst getName] -> cluster]} {
    continue
  }
  if {[[$inst findITerm CLK] getNet] ne $clock_net} {
    error "spare flop [$inst getName] is not on the net of clk_core"
  }
  set data [[$inst findITerm D] getNet]
  if {$data eq "NULL" || ![string match spare_${cluster}_tie*_lo [$data getName]]} {
    error "spare flop [$inst getName] has its D off the cluster's tie"
  }
  incr spare_flops
}
if {$spare_flops == 0} {
  error "no spare flop in the placed design"
}

# placement
check_placement -verbose

# memories fixed, inside the core and apart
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
puts "placed design checked: constraints, $spare_flops spare flops, placement, [llength $memories] macros, supplies"
