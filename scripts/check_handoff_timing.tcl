# sta -no_init -exit scripts/check_handoff_timing.tcl with HANDOFF, VIEW (func_ss, func_ff, shift_ss or shift_ff),
# CORE_PERIOD (ps) and WORK set in the environment
set folder $::env(HANDOFF)
set view $::env(VIEW)
set platform $::env(FLOW_HOME)/platforms/asap7

set failures 0
proc verdict {name ok detail} {
  global failures view
  if {$ok} {
    puts "PASS $view $name: $detail"
  } else {
    puts "FAIL $view $name: $detail"
    incr failures
  }
}
proc finish {} {
  global failures view
  puts [expr {$failures == 0 ? "$view view passed" : "$view view failed: $failures items"}]
  exit [expr {$failures > 0}]
}

# ports of the netlist, bit by bit
set netlist $folder/acu.v
set ports {}
set buses {}
if {[catch {open $netlist} handle]} {
  verdict netlist 0 "no netlist $netlist"
  finish
}
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;\s*$} $line -> direction msb lsb name]} {
    if {$msb eq ""} {
      lappend ports [list $name $direction]
    } else {
      lappend buses [list $name $direction $msb $lsb]
      for {set bit $lsb} {$bit <= $msb} {incr bit} {
        lappend ports [list $name\[$bit\] $direction]
      }
    }
  } elseif {[regexp {^\s*(input|output|inout)\M} $line]} {
    verdict netlist 0 "unparsed port line '$line'"
  }
}
close $handle
set directions [dict create {*}[concat {*}$ports]]
verdict netlist [expr {[dict size $directions] > 0}] "[dict size $directions] port bits in [file tail $netlist]"

# the view
set library $folder/acu_$view.lib
if {![file exists $library] || [catch {read_liberty $library} message]} {
  verdict liberty 0 "$library not read: [expr {[file exists $library] ? $message : {missing}}]"
  finish
}
set cell [get_lib_cells -quiet acu_$view/acu]
if {$cell eq ""} {
  verdict liberty 0 "no cell acu in library acu_$view"
  finish
}

# every port of the netlist and no other, with its direction
set bus_names [lmap bus $buses {lindex $bus 0}]
set model_ports [dict create]
foreach pin [get_lib_pins acu_$view/acu/*] {
  set name [get_property $pin name]
  if {$name ni $bus_names} {
    dict set model_ports $name [get_property $pin direction]
  }
}
set missing {}
set wrong {}
dict for {name direction} $directions {
  if {![dict exists $model_ports $name]} {
    lappend missing $name
  } elseif {[dict get $model_ports $name] ne $direction} {
    lappend wrong "$name [dict get $model_ports $name]"
  }
}
set extra [lmap name [dict keys $model_ports] {expr {[dict exists $directions $name] ? [continue] : $name}}]
verdict ports [expr {[llength $missing] + [llength $wrong] + [llength $extra] == 0}] \
  "[dict size $model_ports] in the model, missing [llength $missing] [lrange $missing 0 3], wrong direction\
  [llength $wrong] [lrange $wrong 0 3], not in the netlist [llength $extra] [lrange $extra 0 3]"

# arcs by pin
set checks [dict create]
set outputs_from [dict create]
set clock_roles [dict create]
foreach arcs [$cell timing_arc_sets] {
  set to [[$arcs to] name]
  set role [$arcs role]

  # the insertion delay has no related pin, so it stands on the clock pin itself
  set from [expr {[$arcs from] eq "NULL" ? $to : [[$arcs from] name]}]
  if {$role in {setup hold}} {
    dict lappend checks $to "$role $from"
  } elseif {$role eq "Reg Clk to Q"} {
    dict lappend outputs_from $to $from
  }
  if {$from in {clk_core hclk}} {
    dict lappend clock_roles $from $role
  }
}

# both clocks: inputs checked against each, outputs launched from each, insertion delay given
foreach clock {clk_core hclk} {
  set roles [expr {[dict exists $clock_roles $clock] ? [lsort -unique [dict get $clock_roles $clock]] : {}}]
  set complete 1
  foreach role {setup hold {Reg Clk to Q} {min clock tree path} {max clock tree path}} {
    set complete [expr {$complete && $role in $roles}]
  }
  verdict clock_$clock $complete "arcs from $clock: [join $roles {, }]"
}

# A port that no register reads or that the mode holds has no arc. htrans[0] is unread, because NONSEQ and
# SEQ transfers are served alike, and the functional mode holds scan_en at 0.
set no_arc [dict create htrans\[0\] "unread input"]
if {[string match func_* $view]} {
  dict set no_arc scan_en "held at 0 in this mode"
}
set unchecked {}
set unlaunched {}
dict for {name direction} $directions {
  if {$name in {clk_core hclk}} {
    continue
  }
  if {[dict exists $no_arc $name]} {
    set has_arc [expr {[dict exists $checks $name] || [dict exists $outputs_from $name]}]
    puts "INFO $view $name: [dict get $no_arc $name], [expr {$has_arc ? {has an arc} : {no arc}}]"
    continue
  }
  if {$direction eq "input" && ![dict exists $checks $name]} {
    lappend unchecked $name
  }
  if {$direction eq "output" && ![dict exists $outputs_from $name]} {
    lappend unlaunched $name
  }
}
verdict input_checks [expr {[llength $unchecked] == 0}] \
  "inputs without a setup or hold arc: [llength $unchecked] [lrange $unchecked 0 5]"
verdict output_arcs [expr {[llength $unlaunched] == 0}] \
  "outputs without a clock-to-output arc: [llength $unlaunched] [lrange $unlaunched 0 5]"

if {$view ne "func_ss"} {
  finish
}

# The request and return ports against the specification's budgets at SS, in a chip of one instance. The
# budgets count from the mean clock arrival at the block's registers, which lies within the model's
# insertion delay. Each margin takes the worse end of that range, the late end for inputs and the early end
# for outputs.
set wrapper $::env(WORK)/chip.v
set handle [open $wrapper w]
puts $handle "module chip ([join [concat [lmap port $ports {expr {[string match *\\\[* [lindex $port 0]] ? [continue] : [lindex $port 0]}}] $bus_names] {, }]);"
foreach port $ports {
  lassign $port name direction
  if {![string match *\\\[* $name]} {
    puts $handle "  $direction $name;"
  }
}
foreach bus $buses {
  lassign $bus name direction msb lsb
  puts $handle "  $direction \[$msb:$lsb\] $name;"
}
set connections [lmap name [concat [lmap port $ports {expr {[string match *\\\[* [lindex $port 0]] ? [continue] : [lindex $port 0]}}] $bus_names] {string cat .$name ( $name )}]
puts $handle "  acu u_acu ([join $connections {, }]);"
puts $handle "endmodule"
close $handle

read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_verilog $wrapper
link_design chip

set period $::env(CORE_PERIOD)
create_clock -name clk_core -period $period [get_ports clk_core]
create_clock -name hclk -period 2000 [get_ports hclk]
set_clock_groups -asynchronous -group clk_core -group hclk
set uncertainty 28
set_clock_uncertainty -setup $uncertainty [get_clocks clk_core]
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

with_output_to_variable latency {report_clock_latency -clocks clk_core -include_internal_latency -digits 2}
if {![regexp {Clock clk_core\s+rise -> rise.*?\n\s*([-0-9.]+)\s+([-0-9.]+) latency\n} $latency -> early late]} {
  verdict insertion 0 "unparsed clock latency report"
  finish
}
verdict insertion [expr {$early > 0 && $late >= $early}] \
  "clk_core from the port to the registers, driver included, $early to $late ps"

proc margin {name ports side budget insertion} {
  global period uncertainty
  if {$side eq "input"} {
    set_input_delay [expr {$budget + $insertion}] -clock clk_core $ports
    set paths [find_timing_paths -from $ports -path_delay max -group_path_count 1]
  } else {
    set_output_delay [expr {$budget - $insertion}] -clock clk_core $ports
    set paths [find_timing_paths -to $ports -path_delay max -group_path_count 1]
  }
  if {[llength $paths] != 1} {
    verdict margin_$name 0 "[llength $paths] paths found for $budget ps"
    return
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set port [get_full_name [expr {$side eq "input" ? [get_property $path startpoint] : [get_property $path endpoint]}]]
  verdict margin_$name [expr {$slack >= 0}] [format "%s delay %d ps at %d ps, uncertainty %d, insertion %.2f ps;\
    worst %s, margin %.2f ps" $side $budget $period $uncertainty $insertion $port $slack]
}
margin request_inputs [get_ports {req_valid req_opcode* req_tag* req_lane_*}] input 380 $late
margin ret_credit [get_ports ret_credit] input 470 $late
margin req_ready [get_ports req_ready] output 470 $early
margin return_outputs [get_ports {ret_valid ret_tag* ret_lane_*}] output 470 $early

finish
