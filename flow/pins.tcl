source [file join [file dirname [info script]] queries.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set west [expr {[$die xMin] / double($dbu)}]
set north [expr {[$die yMax] / double($dbu)}]
set bands [band_rows $block]

# req and ret data of bit b, lanes interleaved, inside the bit's band
for {set bit 0} {$bit < 32} {incr bit} {
  lassign [dict get $bands $bit] band_low band_high
  set pitch [expr {($band_high - $band_low) / 16.0 / $dbu}]
  set slot 0
  for {set lane 0} {$lane < 8} {incr lane} {
    set index [expr {32 * $lane + $bit}]
    foreach port [list req_lane_data\[$index\] ret_lane_data\[$index\]] {
      set y [expr {$band_low / double($dbu) + ($slot + 0.5) * $pitch}]
      place_pin -pin_name $port -layer M4 -location [list $west $y] -force_to_die_boundary
      incr slot
    }
  }
}

# control group in the control band, clk_core and rst_core_n at its middle
set control {}
lappend control req_valid req_ready
foreach {bus width} {req_opcode 3 req_tag 6 req_lane_valid 8 req_lane_addr 44} {
  for {set i 0} {$i < $width} {incr i} {
    lappend control $bus\[$i\]
  }
}
lappend control clk_core rst_core_n
for {set i 44} {$i < 88} {incr i} {
  lappend control req_lane_addr\[$i\]
}
lappend control ret_valid ret_credit
foreach {bus width} {ret_tag 6 ret_lane_valid 8} {
  for {set i 0} {$i < $width} {incr i} {
    lappend control $bus\[$i\]
  }
}
lassign [dict get $bands control] band_low band_high
set pitch [expr {($band_high - $band_low) / double([llength $control]) / $dbu}]
set slot 0
foreach port $control {
  set y [expr {$band_low / double($dbu) + ($slot + 0.5) * $pitch}]
  place_pin -pin_name $port -layer M4 -location [list $west $y] -force_to_die_boundary
  incr slot
}

# north edge west of the memories: scan chains 0 to 7, AHB-Lite, the fabric chain, chains 8 to 15
set north_ports {}
for {set chain 0} {$chain < 8} {incr chain} {
  lappend north_ports scan_in\[$chain\] scan_out\[$chain\]
}
lappend north_ports scan_en hsel hwrite hready
foreach {bus width} {htrans 2 hsize 3 haddr 12 hwdata 32} {
  for {set i 0} {$i < $width} {incr i} {
    lappend north_ports $bus\[$i\]
  }
}
lappend north_ports hclk hresetn
for {set i 0} {$i < 32} {incr i} {
  lappend north_ports hrdata\[$i\]
}
lappend north_ports hreadyout hresp scan_in\[16\] scan_out\[16\]
for {set chain 8} {$chain < 16} {incr chain} {
  lappend north_ports scan_in\[$chain\] scan_out\[$chain\]
}
set east [expr {[band_east_edge $block 0] / double($dbu)}]
set pitch [expr {($east - $west) / [llength $north_ports]}]
set slot 0
foreach port $north_ports {
  set x [expr {$west + ($slot + 0.5) * $pitch}]
  place_pin -pin_name $port -layer M5 -location [list $x $north] -force_to_die_boundary
  incr slot
}
