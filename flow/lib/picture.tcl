# Layout picture from a stage's DEF

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

save_image -display_option {Nets/Power false} -display_option {Nets/Ground false} -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
