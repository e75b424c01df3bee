# ----------------------------------------------------------------------------
# picture.tcl : small layout picture of a DEF
# ----------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
foreach macro {fakeram7_256x32 fakeram7_128x64 fakeram_256x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# Without the supply grid, the rails and the fill cells
set resolution 0.25
if { [info exists ::env(PICTURE_RESOLUTION)] } {
  set resolution $::env(PICTURE_RESOLUTION)
}
save_image -resolution $resolution \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  $::env(PICTURE_FILE)
