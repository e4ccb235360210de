# Elblag-VTX layout picture

# Read the views and the layout
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_256x32 fakeram7_64x256} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF)

# Draw cells and macros without the supply grid
# Cells are smaller than a pixel at a readable width, so the image is drawn fine and scaled down.
save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PNG)
