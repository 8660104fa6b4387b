set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $::env(VT_FLAVOURS) {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_def $::env(DEF_FILE)

# Cells, regions and the M5 straps only. Rails, pins and tracks would hide
# the columns at this scale.
save_image -width 900 \
  -display_option {Instances/Physical/* false} \
  -display_option {Layers/M1 false} \
  -display_option {Layers/M2 false} \
  -display_option {Layers/M3 false} \
  -display_option {Layers/V1 false} \
  -display_option {Layers/V2 false} \
  -display_option {Layers/V3 false} \
  -display_option {Layers/V4 false} \
  $::env(IMAGE_FILE)
