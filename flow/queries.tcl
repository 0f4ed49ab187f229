# Synthesis flattens every packed register to one index with the operand bit last, so the bit of a
# sliced flop is that index modulo 32. Each name below must match, with all 32 bits equally often.
proc sliced_registers {} {
  return {
    {u_request\.i_data}
    {u_sorter\.s[1-3]_data}
    {u_scan\.c[1-3]_incl}
    {u_dispatch\.d_incl}
    {g_bank\[[0-9]+\]\.u_bank\.b[01]_operand}
    {g_bank\[[0-9]+\]\.u_bank\.b2_(new|old)}
    {g_bank\[[0-9]+\]\.u_bank\.b3_new}
    {u_return\.dl[0-3]_prefix}
    {u_return\.(r1_old|r2_result|r3_data)}
  }
}

proc sliced_flops {block} {
  set names [join [lmap name [sliced_registers] {string cat ( $name )}] |]
  set pattern "^(($names))\\\[(\[0-9\]+)\\\](\\$.*)?\$"
  set groups [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^(DFF|SDF|ASYNC_DFF)} [[$inst getMaster] getName]]} {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp $pattern $name -> register]} {
      regexp {\[([0-9]+)\]($|\$)} [string range $name [string length $register] end] -> index
      dict lappend groups $register [list $inst $index]
    }
  }

  foreach name [sliced_registers] {
    set found 0
    foreach register [dict keys $groups] {
      incr found [regexp "^($name)\$" $register]
    }
    if {$found == 0} {
      error "sliced register $name matches no flop"
    }
  }

  set flops {}
  dict for {register members} $groups {
    regexp {\.([a-z]+[0-9]*)_[a-z_]+$} $register -> stage
    set counts [lrepeat 32 0]
    foreach member $members {
      lassign $member inst index
      set bit [expr {$index % 32}]
      lset counts $bit [expr {[lindex $counts $bit] + 1}]
      lappend flops [list $inst $stage $bit]
    }
    if {[llength [lsort -unique $counts]] != 1} {
      error "sliced register $register has bits $counts times"
    }
  }
  return $flops
}

# rows of each band: bits 0 to 15 south, the control band, bits 16 to 31 north
proc band_rows {block} {
  set flop_count 0
  foreach inst [$block getInsts] {
    if {[regexp {^(DFF|SDF|ASYNC_DFF)} [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
      incr flop_count
    }
  }
  set control_share [expr {1.0 - double([llength [sliced_flops $block]]) / $flop_count}]
  set control_share [expr {min(0.4, max(0.1, $control_share))}]
  set core [$block getCoreArea]
  set row_height [[lindex [$block getRows] 0] getSite]
  set row_height [$row_height getHeight]
  set row_count [expr {([$core yMax] - [$core yMin]) / $row_height}]
  set bit_rows [expr {int(floor($row_count * (1.0 - $control_share) / 32))}]
  set control_rows [expr {$row_count - 32 * $bit_rows}]
  set bands [dict create]
  set y [$core yMin]
  for {set bit 0} {$bit < 32} {incr bit} {
    if {$bit == 16} {
      dict set bands control [list $y [expr {$y + $control_rows * $row_height}]]
      incr y [expr {$control_rows * $row_height}]
    }
    dict set bands $bit [list $y [expr {$y + $bit_rows * $row_height}]]
    incr y [expr {$bit_rows * $row_height}]
  }
  return $bands
}

# the bands end short of the memory columns' halo
proc band_east_edge {block halo} {
  set east [[$block getCoreArea] xMax]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst isPlaced]} {
      set east [expr {min($east, [[$inst getBBox] xMin] - $halo)}]
    }
  }
  return $east
}

# the clock port behind a register, traced back through clock gates and buffers
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return ""
}

# the first stage of a synchronizer takes its data straight from another clock or from rst_core_n,
# which is asynchronous at the pin; ports named h* are timed on hclk
proc is_first_stage {inst root} {
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      set port [$bterm getName]
      if {$port eq "rst_core_n"} {
        return 1
      }
      return [expr {[string match h* $port] != ($root eq "hclk")}]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    if {[$driver findITerm CLK] ne "NULL"} {
      return [expr {[clock_root $driver] ne $root}]
    }
    if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}
