# Layout picture

set prefix $::env(STAGE_PREFIX)
set image $::env(STAGE_IMAGE)

read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach name {fakeram_256x128 fakeram_256x64 fakeram7_64x256} {
  read_lef $::env(PLATFORM_DIR)/lef/$name.lef
}
read_def $prefix.def

# Show cells, SRAMs and pins, and the signal wires of the layers named in STAGE_LAYERS; leave out the grid and the M7 keep-out
set resolution [expr {[info exists ::env(STAGE_RESOLUTION)] ? $::env(STAGE_RESOLUTION) : 0.25}]
set options [list -display_option {Layers/* false} -display_option {Nets/* false} -display_option {Blockages/* false} \
  -display_option {Instances/Physical/* false} -display_option {Misc/Instances/Pins false}]
if {[info exists ::env(STAGE_LAYERS)]} {
  lappend options -display_option {Nets/Signal true} -display_option {Nets/Clock true}
  foreach layer $::env(STAGE_LAYERS) {
    lappend options -display_option [list Layers/$layer true]
  }
}
save_image -resolution $resolution {*}$options $image
