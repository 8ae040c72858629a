# Layout picture of the final DEF

set lef_dir $::env(PLATFORM_DIR)/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach name {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_SL_1x_220121a
              fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
  read_lef $lef_dir/$name.lef
}
read_def $::env(PICTURE_DEF)

# About 800 pixels across, without the supply nets, which would hide the cells
set block [ord::get_db_block]
set width [expr {[[$block getDieArea] dx] / double([$block getDbUnitsPerMicron])}]
save_image -resolution [expr {$width / 800.0}] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(PICTURE_PNG)
