# every RVT cell swapped for its SLVT twin, far over the share that the floorplan check allows:
#   DEF=PLACED.def BAD_DEF=OUT.def openroad -exit tests/cases/slvt_over_share.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach threshold {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${threshold}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(DEF)

set db [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(.*_ASAP7_75t_)R$} $name -> stem] && ![regexp {^(FILL|DECAP|TAPCELL)} $name]} {
    set twin [$db findMaster ${stem}SL]
    if {$twin ne "NULL"} {
      $inst swapMaster $twin
    }
  }
}
write_def $::env(BAD_DEF)
