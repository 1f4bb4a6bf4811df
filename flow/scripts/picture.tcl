# ==============================================================================
# picture.tcl : small PNG of a layout from its DEF
# ==============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64} {
  read_lef $platform/lef/$macro.lef
}
foreach lef $::env(EXTRA_LEF) {
  read_lef $lef
}
read_def $::env(IN_DEF)

# ------------------------------------------------------------------------------
# View
# ------------------------------------------------------------------------------

# Cells are too small to draw at this scale, so the picture shows their
# density over the macros and the channels instead
save_image -width $::env(PICTURE_WIDTH) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option [list "Heat Maps/Placement Density" true] \
  $::env(OUT_PNG)
