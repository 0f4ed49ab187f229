source [file join [file dirname [info script]] queries.tcl]

set block [ord::get_db_block]

# scan flops by clock
set domains [dict create clk_core {} hclk {}]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set root [clock_root $inst]
    if {![dict exists $domains $root]} {
      error "scan flop [$inst getName] has no clock from clk_core or hclk"
    }
    set box [$inst getBBox]
    dict lappend domains $root [list $inst [$box xCenter] [$box yCenter]]
  }
}

# sixteen equal strips west to east on clk_core, one on hclk; each chain runs south down the
# west half of its strip and back north up the east half, so that both ends lie near the north edge
proc order_strip {flops} {
  set flops [lsort -integer -index 1 $flops]
  set half [expr {[llength $flops] / 2}]
  set down [lsort -integer -decreasing -index 2 [lrange $flops 0 [expr {$half - 1}]]]
  set up [lsort -integer -index 2 [lrange $flops $half end]]
  return [lmap flop [concat $down $up] {lindex $flop 0}]
}
set chains {}
set core_flops [lsort -integer -index 1 [dict get $domains clk_core]]
set count [llength $core_flops]
for {set chain 0} {$chain < 16} {incr chain} {
  set first [expr {$chain * $count / 16}]
  set last [expr {($chain + 1) * $count / 16 - 1}]
  lappend chains [order_strip [lrange $core_flops $first $last]]
}
lappend chains [order_strip [dict get $domains hclk]]

# No chain may end on a synchronizer's first stage, so the last flop that is none moves to the end.
# First stages can stand side by side, as the bits of the response register do.
set roots [concat [lrepeat 16 clk_core] hclk]
for {set chain 0} {$chain < 17} {incr chain} {
  set flops [lindex $chains $chain]
  set position [expr {[llength $flops] - 1}]
  while {$position > 0 && [is_first_stage [lindex $flops $position] [lindex $roots $chain]]} {
    incr position -1
  }
  lset chains $chain [concat [lreplace $flops $position $position] [list [lindex $flops $position]]]
}

# each scan port gets a buffer at its pin
proc port_buffer {block name bterm} {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $name]
  set top [[$block getCoreArea] yMax]
  $buffer setLocation [[$bterm getBBox] xMin] [expr {$top - [[$buffer getMaster] getHeight]}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# stitch: scan_in buffer, SI from the previous QN, the last QN to the scan_out buffer
set tie_nets {}
for {set chain 0} {$chain < 17} {incr chain} {
  set scan_in [$block findBTerm scan_in\[$chain\]]
  set in_net [$scan_in getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block scan_in_$chain]
    $scan_in connect $in_net
  }
  set buffer [port_buffer $block scan_in_buffer_$chain $scan_in]
  [$buffer findITerm A] connect $in_net
  set previous [odb::dbNet_create $block scan_in_buffered_$chain]
  [$buffer findITerm Y] connect $previous
  set index 0
  foreach inst [lindex $chains $chain] {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block scan_chain_${chain}_$index]
      [$inst findITerm QN] connect $previous
    }
    incr index
  }

  # scan_out leaves the tie that held it low, which earlier steps may share between the ports
  set scan_out [$block findBTerm scan_out\[$chain\]]
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  set out_net [odb::dbNet_create $block scan_out_$chain]
  $scan_out connect $out_net

  # A tie net that took the port's name and keeps other loads would be joined to the port again in a
  # written netlist, against the buffer's output, so it is renamed.
  if {$tie_net ne "NULL"} {
    if {[string map {\\ {}} [$tie_net getName]] eq [$scan_out getName]} {
      $tie_net rename scan_tie_$chain
    }
    lappend tie_nets $tie_net
  }

  set buffer [port_buffer $block scan_out_buffer_$chain $scan_out]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  puts "scan chain $chain: [llength [lindex $chains $chain]] flops on [lindex $roots $chain]"
}

# remove the ties and buffers left without a load
proc remove_unloaded {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    remove_unloaded $input
  }
}
foreach net [lsort -unique $tie_nets] {
  remove_unloaded $net
}

# supplies of the port buffers
global_connect
