# Layout picture

set prefix $::env(STAGE_PREFIX)
set image $::env(STAGE_IMAGE)

read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach name {fakeram_256x128 fakeram_256x64 fakeram7_64x256} {
  read_lef $::env(PLATFORM_DIR)/lef/$name.lef
}
read_def $prefix.def

# Show cells, SRAMs and pins; leave out the grid and the M7 keep-out
save_image -resolution 0.25 \
  -display_option {Layers/* false} -display_option {Nets/* false} -display_option {Blockages/* false} \
  -display_option {Instances/Physical/* false} -display_option {Misc/Instances/Pins false} $image
