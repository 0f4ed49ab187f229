# bit 5 of the first scan stage's position 0 moved into the control band, which the floorplan check must refuse:
#   DEF=PLACED.def BAD_DEF=OUT.def openroad -exit tests/cases/sliced_flop_out_of_band.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach threshold {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${threshold}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(DEF)

set block [ord::get_db_block]
foreach candidate [$block getInsts] {
  if {[string map {\\ {}} [$candidate getName]] eq {u_scan.c1_incl[5]$_DFF_P_}} {
    set inst $candidate
  }
}
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2 / 270 * 270}]
set status [$inst getPlacementStatus]
$inst setPlacementStatus PLACED
$inst setLocation [[$inst getBBox] xMin] $middle
$inst setPlacementStatus $status
write_def $::env(BAD_DEF)
