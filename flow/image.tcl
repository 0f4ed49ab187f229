set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach threshold {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${threshold}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(DEF)

# cells and memories, without the supply wiring; IMAGE_HEIGHT in pixels sets a smaller picture
set resolution 0.08
if {[info exists ::env(IMAGE_HEIGHT)]} {
  set block [ord::get_db_block]
  set height [expr {double([[$block getDieArea] dy]) / [$block getDbUnitsPerMicron]}]
  set resolution [expr {$height / $::env(IMAGE_HEIGHT)}]
}
save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} $::env(IMAGE)
