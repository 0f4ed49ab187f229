# Leakage of the logic at one corner, by threshold voltage, from a netlist and the kit's Liberty at that corner.
# NETLIST and CORNER (SS, TT or FF) in the environment; the SRAMs, whose only view is typical, are left out, and
# the netlist has no tap or filler cells.
# Leakage needs no activity and no parasitics. Stops on a cell that no library gives.
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER)
if {$corner ni {SS TT FF}} {
  error "leakage: corner $corner is none of SS, TT and FF"
}
foreach threshold {RVT LVT SLVT} {
  foreach library [list AO_${threshold}_${corner}_nldm_211120.lib.gz INVBUF_${threshold}_${corner}_nldm_220122.lib.gz \
      OA_${threshold}_${corner}_nldm_211120.lib.gz SIMPLE_${threshold}_${corner}_nldm_211120.lib.gz \
      SEQ_${threshold}_${corner}_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$library
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_verilog $::env(NETLIST)
link_design acu


set sums [dict create SLVT 0.0 LVT 0.0 RVT 0.0]
set counts [dict create SLVT 0 LVT 0 RVT 0]
set sram 0
set unread {}
foreach inst [get_cells -hierarchical *] {
  set cell [get_property $inst ref_name]
  if {$cell eq "fakeregfile_128x64"} {
    incr sram
    continue
  }
  if {[get_property $inst liberty_cell] in {"" NULL}} {
    error "leakage: no library gives $cell ([get_full_name $inst])"
  }
  set vt [expr {[string match *_ASAP7_75t_SL $cell] ? "SLVT" : [string match *_ASAP7_75t_L $cell] ? "LVT" :
                [string match *_ASAP7_75t_R $cell] ? "RVT" : ""}]
  if {$vt eq ""} {
    error "leakage: no threshold voltage in the name $cell"
  }
  set leakage [lindex [sta::instance_power $inst [sta::cmd_scene]] 2]
  if {$leakage <= 0} {
    lappend unread [get_full_name $inst]
  }
  dict incr counts $vt
  dict set sums $vt [expr {[dict get $sums $vt] + $leakage}]
}
set total [expr {[dict get $sums SLVT] + [dict get $sums LVT] + [dict get $sums RVT]}]
puts [format "leakage %s: logic %.4f mW in %d cells (%d SRAMs left out)" $corner [expr {$total * 1e3}] \
  [tcl::mathop::+ {*}[dict values $counts]] $sram]
# Leakage depends on the inputs' state, which the default activity gives from the ports. The SRAM's view has no
# function, so a cell that only SRAM read data drives has no state and reads no leakage: such cells are counted.
puts [format "leakage %s: %d cells read no leakage, their inputs without a state: %s" $corner [llength $unread] \
  [lrange $unread 0 4]]
foreach vt {SLVT LVT RVT} {
  puts [format "leakage %s: %-4s %6d cells %.4f mW" $corner $vt [dict get $counts $vt] [expr {[dict get $sums $vt] * 1e3}]]
}
