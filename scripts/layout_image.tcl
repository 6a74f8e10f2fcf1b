set platform_dir $::env(FLOW_HOME)/platforms/asap7
set image_file $::env(LAYOUT_IMAGE)

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeram_256x128 fakeram7_64x256} {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(LAYOUT_DEF)

# cells, macros and pins without the supply straps
gui::show [join [list \
  {gui::set_display_controls "*" visible false} \
  {gui::set_display_controls "Layers/*" visible true} \
  {gui::set_display_controls "Instances/*" visible true} \
  {gui::set_display_controls "Instances/Physical/*" visible false} \
  {gui::set_display_controls "Shape Types/Pins" visible true} \
  {gui::set_display_controls "Misc/Instances/Names" visible true} \
  {gui::set_display_controls "Misc/Scale bar" visible true} \
  "save_image -resolution 0.1 $image_file"] \n] false
