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

# Every port against the specification's budgets at SS, in a chip of one instance. The budgets count from the
# registers' mean clock arrival, which the Liberty view does not carry, since its arcs already hold each port's own
# register's arrival. The flow writes beside the view the register nearest the mean, to which the constraints refer
# the budgets, and the register of each port's worst path.
set table $folder/acu_${view}_clocks.txt
if {[catch {open $table} handle]} {
  verdict clock_table 0 "no table $table"
  finish
}
set references [dict create]
set registers [dict create]
set unparsed {}
while {[gets $handle line] >= 0} {
  if {[string match #* $line]} {
    continue
  } elseif {[regexp {^clock (\S+) mean ([-0-9.]+) reference (\S+) early ([-0-9.]+) late ([-0-9.]+)$} $line -> clock mean pin early late]} {
    dict set references $clock [dict create mean $mean pin $pin early $early late $late]
  } elseif {[regexp {^port (\S+) (\S+) (\S+) ([-0-9.]+)$} $line -> name clock pin arrival]} {
    dict set registers $name [dict create clock $clock pin $pin arrival $arrival]
  } elseif {[regexp {^port (\S+) none$} $line -> name]} {
    dict set registers $name {}
  } else {
    lappend unparsed $line
  }
}
close $handle
set unlisted [lmap name [dict keys $directions] {expr {$name in {clk_core hclk} || [dict exists $registers $name] ? [continue] : $name}}]
set clocks_missing [lmap clock {clk_core hclk} {expr {[dict exists $references $clock] ? [continue] : $clock}}]
verdict clock_table [expr {[llength $unparsed] + [llength $unlisted] + [llength $clocks_missing] == 0}] \
  "[file tail $table], clocks missing [llength $clocks_missing] $clocks_missing, ports missing [llength $unlisted]\
  [lrange $unlisted 0 3], unparsed lines [llength $unparsed] [lrange $unparsed 0 1]"
if {[llength $clocks_missing] > 0} {
  finish
}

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
set_clock_uncertainty -setup 28 [get_clocks clk_core]
set_clock_uncertainty -setup 40 [get_clocks hclk]
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# The reference register's arrival counts from the macro's clock pin, which the chip's driver reaches late. The
# table was written with an ideal edge at the pin and the view's insertion range is read at the driver's slew, so
# the mean may lie up to 10 ps below that range.
set pin_arrival [dict create]
foreach clock {clk_core hclk} {
  with_output_to_variable text [list report_clock_latency -clocks $clock -include_internal_latency -digits 2]
  set range {}
  set total {}
  set rising 0
  foreach line [split $text \n] {
    if {[regexp {^rise -> rise} $line]} {
      set rising 1
    } elseif {$rising && [regexp {^\s*([-0-9.]+)\s+([-0-9.]+) internal clock latency$} $line -> low high]} {
      set range [list $low $high]
    } elseif {$rising && $range ne "" && [regexp {^\s*([-0-9.]+)\s+([-0-9.]+) latency$} $line -> early late]} {
      set total [list $early $late]
      break
    }
  }
  if {$total eq ""} {
    verdict insertion_$clock 0 "unparsed clock latency report"
    finish
  }
  lassign $range low high
  lassign $total early late
  dict set pin_arrival $clock [list [expr {$early - $low}] [expr {$late - $high}]]
  set reference [dict get $references $clock]
  set mean [dict get $reference mean]
  verdict reference_$clock [expr {$mean >= $low - 10 && $mean <= $high && [dict get $reference early] <= $mean \
    && $mean <= [dict get $reference late]}] [format "%s from the clock pin, %.2f to %.2f ps, mean\
    %.2f ps; the view's insertion from the pin %.2f to %.2f ps" [dict get $reference pin] [dict get $reference early] \
    [dict get $reference late] [dict get $reference mean] $low $high]
}

# Inputs are launched at the reference register's late arrival and outputs are captured at its early one, as
# sign-off times them, without its credit for the clock path that the reference shares with the port's register.
proc margin {name patterns clock side budget} {
  global period pin_arrival references registers
  set ports [get_ports $patterns]
  set reference [dict get $references $clock]
  set edge [expr {$side eq "input" ? "late" : "early"}]
  set arrival [expr {[lindex [dict get $pin_arrival $clock] [expr {$side eq "input"}]] + [dict get $reference $edge]}]
  if {$side eq "input"} {
    set_input_delay [expr {$budget + $arrival}] -clock $clock $ports
    set paths [find_timing_paths -from $ports -path_delay max -group_path_count 1]
  } else {
    set_output_delay [expr {$budget - $arrival}] -clock $clock $ports
    set paths [find_timing_paths -to $ports -path_delay max -group_path_count 1]
  }
  if {[llength $paths] != 1} {
    verdict margin_$name 0 "[llength $paths] paths found for $budget ps"
    return
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set port [get_full_name [expr {$side eq "input" ? [get_property $path startpoint] : [get_property $path endpoint]}]]
  set clock_period [expr {$clock eq "clk_core" ? $period : 2000}]
  set own [expr {[dict exists $registers $port] && [dict size [dict get $registers $port]] > 0 ? \
    [format "its register at %.2f ps" [dict get $registers $port arrival]] : "no register listed"}]
  verdict margin_$name [expr {$slack >= 0}] [format "%s delay %d ps at %d ps from %s's %s arrival %.2f ps, pin\
    included; worst %s, %s, margin %.2f ps" $side $budget $clock_period $clock $edge $arrival $port $own $slack]
}
margin request_inputs {req_valid req_opcode* req_tag* req_lane_*} clk_core input 380
margin ret_credit ret_credit clk_core input 470
margin req_ready req_ready clk_core output 470
margin return_outputs {ret_valid ret_tag* ret_lane_*} clk_core output 470
margin ahb_inputs {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready} hclk input 1000
margin ahb_outputs {hrdata* hreadyout hresp} hclk output 1000

finish
