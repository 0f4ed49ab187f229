# QT_QPA_PLATFORM=offscreen openroad -exit scripts/floorplan_image.tcl with DEF, IMAGE and VIEW (floorplan,
# bands or spares) set in the environment
source [file join [file dirname [info script]] .. flow queries.tcl]

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach threshold {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${threshold}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set bands [band_rows $block]
set flops [sliced_flops $block]

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# Highlights and labels exist only in the GUI, which runs this offscreen and closes again.
proc draw {} {
  global block die bands flops

  # spare cells alone
  if {$::env(VIEW) eq "spares"} {
    foreach inst [$block getInsts] {
      if {[string match spare_* [$inst getName]]} {
        gui::highlight_inst [$inst getName] 3
      }
    }
    set options {}
    foreach layer [[ord::get_db_tech] getLayers] {
      if {[$layer getType] in {ROUTING CUT}} {
        lappend options -display_option [list Layers/[$layer getName] false]
      }
    }
    lappend options -display_option {Misc/Instances/Names false} -display_option {Misc/Instances/Pins false}
    save_image -resolution [expr {[microns [$die dy]] / $::env(IMAGE_HEIGHT)}] {*}$options $::env(IMAGE)
    return
  }

  # sliced flops in eight colours by bit, so that neighbouring bands differ
  foreach flop $flops {
    lassign $flop inst stage bit
    gui::highlight_inst [$inst getName] [expr {$bit % 8}]
  }

  # cells and memories without wires
  set options {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
      lappend options -display_option [list Layers/[$layer getName] false]
    }
  }
  lappend options -display_option {Misc/Instances/Names false} -display_option {Misc/Instances/Pins false}

  if {$::env(VIEW) eq "floorplan"} {
    set west [microns [$die xMin]]
    set north [microns [$die yMax]]
    foreach bit {0 15 16 31} {
      lassign [dict get $bands $bit] low high
      gui::add_label [expr {$west + 1.5}] [microns [expr {($low + $high) / 2}]] "bit $bit" "left center" white 9
    }
    lassign [dict get $bands control] low high
    gui::add_label [expr {$west + 1.5}] [microns [expr {($low + $high) / 2}]] "control" "left center" white 9

    # rulers along the pin edges, which print their span in um after the label
    gui::add_ruler $west [microns [lindex [dict get $bands 0] 0]] $west [microns [lindex [dict get $bands 31] 1]] \
      "west M4: request and return by bit" west_pins
    gui::add_ruler $west $north [microns [band_east_edge $block 0]] $north "north M5: AHB-Lite, hclk, scan" north_pins

    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        gui::add_label [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]] \
          [regsub {^g_bank\[([0-9])\].*} [string map {\\ {}} [$inst getName]] {bank \1}] center white 7
      }
    }
    set height [microns [$die dy]]
    save_image -resolution [expr {$height / $::env(IMAGE_HEIGHT)}] {*}$options $::env(IMAGE)
    return
  }

  # bands: the south bands 0 to 5 from the west edge to the memories, each stage's flops in a column
  set top [lindex [dict get $bands 5] 1]
  set bottom [lindex [dict get $bands 0] 0]
  set east [band_east_edge $block 0]
  for {set bit 0} {$bit <= 5} {incr bit} {
    lassign [dict get $bands $bit] low high
    gui::add_label [microns [$die xMin]] [microns [expr {($low + $high) / 2}]] "bit $bit" "right center" white 9
  }

  # stages that share a column share a label
  set centres [dict create]
  foreach flop $flops {
    lassign $flop inst stage bit
    if {$bit == 0} {
      set box [$inst getBBox]
      dict lappend centres $stage [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  set columns {}
  dict for {stage values} $centres {
    lappend columns [list [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}] [string toupper $stage]]
  }
  set label {}
  set left {}
  foreach column [lsort -real -index 0 $columns] {
    lassign $column x name
    if {$left ne "" && $x - $left > 2 * $::dbu} {
      gui::add_label [microns $left] [expr {[microns $bottom] - 0.2}] [join $label /] "top center" white 8
      set label {}
    }
    if {$label eq ""} {
      set left $x
    }
    lappend label $name
  }
  gui::add_label [microns $left] [expr {[microns $bottom] - 0.2}] [join $label /] "top center" white 8

  set area [list [expr {[microns [$die xMin]] - 4}] [expr {[microns $bottom] - 1.5}] [microns $east] [microns $top]]
  set width [expr {[lindex $area 2] - [lindex $area 0]}]
  save_image -area $area -resolution [expr {$width / $::env(IMAGE_WIDTH)}] {*}$options $::env(IMAGE)
}
gui::show draw false
