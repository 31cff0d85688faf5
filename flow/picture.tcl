set platform /opt/orfs/flow/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef
             fakeregfile_64x64.lef fakeram_256x128.lef fakeram7_256x256.lef} {
  read_lef $platform/lef/$lef
}
read_def $::env(FLOW_DEF)

# cells and macros, without the power grid
save_image -resolution 0.2 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(FLOW_IMAGE)
