# Setup endpoints of a routed or placed database at the slow corner, grouped by the pipeline stages at their
# start and end. Timing reads either a sign-off run's database, parasitics and Liberty list (SIGNOFF_OUT), or
# a flow database (ODB) with the slow Liberty and parasitics estimated from placement or global routes. The
# core period comes from CORE_PERIOD, in ps, as in the constraints.

set sdc $::env(SDC)
set platform $::env(FLOW_HOME)/platforms/asap7

suppress_message STA 1212
if {[info exists ::env(SIGNOFF_OUT)]} {
  set out $::env(SIGNOFF_OUT)
  set script [file join $out timing func SS sta.tcl]
  set handle [open $script]
  set text [read $handle]
  close $handle
  if {![regexp -line {^set ::so::libs \[list (.*)\]$} $text -> libraries]} {
    puts "FAIL timing_classes: no Liberty list in $script"
    exit 1
  }
  foreach library $libraries {
    read_liberty $library
  }
  read_db [file join $out layout final.odb]
  read_spef [file join $out parasitics SS.spef]
  set source "sign-off run $out, extracted"
} else {
  foreach library [glob $platform/lib/NLDM/asap7sc7p5t_*_SS_*.lib*] {
    if {[regexp {asap7sc7p5t_(AO|INVBUF|OA|SIMPLE|SEQ)_(RVT|LVT|SLVT)_SS} $library]} {
      read_liberty $library
    }
  }
  read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
  read_db $::env(ODB)
  source $platform/setRC.tcl
  set source "$::env(ODB), estimated"
}

set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_CORNER) SS
# Before the tree is built (CLOCKS=ideal) the clocks stay ideal.
set propagated [expr {!([info exists ::env(CLOCKS)] && $::env(CLOCKS) eq "ideal")}]
set ::clock_tree_built $propagated
source $sdc
if {$propagated} {
  foreach clock [all_clocks] {
    set_propagated_clock $clock
  }
}
if {![info exists ::env(SIGNOFF_OUT)]} {
  if {[info exists ::env(GLOBAL_ROUTED)] && $::env(GLOBAL_ROUTED)} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}

# stage of a path's start or end: the SRAM, a port, or a unit and its stage prefix (b2, c1, s3, dl4)
proc stage_of {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set instance [$pin instance]
  if {[string match fakeregfile* [get_name [$instance cell]]]} {
    return sram
  }
  set name [get_full_name $instance]
  regsub {^g_bank\[[0-9]+\]\.u_bank\.} $name bank. name
  regsub {^u_} $name {} name
  set parts [split $name .]
  set unit [lindex $parts 0]
  set register [lindex $parts 1]
  if {[regexp {^([a-z]+[0-9]+)_} $register -> stage]} {
    return $unit.$stage
  }
  return $unit
}

# endpoints under THRESHOLD ps of slack count as failing; 0 unless given
set threshold [expr {[info exists ::env(THRESHOLD)] ? $::env(THRESHOLD) : 0}]

set paths [sta::find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
if {[llength $paths] == 0} {
  puts "FAIL timing_classes: no setup path"
  exit 1
}
set endpoints 0
set failing 0
set worst 1e9
set classes [dict create]
foreach path $paths {
  incr endpoints
  set slack [get_property $path slack]
  if {$slack < $worst} {
    set worst $slack
  }
  if {$slack >= $threshold} {
    continue
  }
  incr failing
  set class "[stage_of [get_property $path startpoint]] -> [stage_of [get_property $path endpoint]]"
  if {![dict exists $classes $class]} {
    dict set classes $class [list 0 0.0 $slack "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"]
  }
  lassign [dict get $classes $class] count total class_worst example
  dict set classes $class [list [expr {$count + 1}] [expr {$total + $slack}] $class_worst $example]
}

puts "timing classes: $source, [expr {$propagated ? {propagated} : {ideal}}] clocks, clk_core [get_property [get_clocks clk_core] period] ps, setup at SS"
puts [format "endpoints %d, under %s ps %d, worst %.1f ps, total under it %.0f ps" $endpoints $threshold $failing $worst \
  [expr {[llength [dict keys $classes]] ? [tcl::mathop::+ {*}[lmap c [dict values $classes] {lindex $c 1}]] : 0}]]
puts [format "%-34s %9s %9s %11s  %s" class endpoints "worst ps" "total ps" "worst path"]
set order [lsort -integer -decreasing -index 1 [lmap class [dict keys $classes] {list $class [lindex [dict get $classes $class] 0]}]]
foreach entry $order {
  set class [lindex $entry 0]
  lassign [dict get $classes $class] count total class_worst example
  puts [format "%-34s %9d %9.1f %11.0f  %s" $class $count $class_worst $total $example]
}
puts "timing classes done"
