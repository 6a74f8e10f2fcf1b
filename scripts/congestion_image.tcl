set platform_dir $::env(FLOW_HOME)/platforms/asap7
set image_file $::env(CONGESTION_IMAGE)

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeram_256x128 fakeram7_64x256} {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(LAYOUT_DEF)

# the viewer's wire-demand estimate from the placed pins, over the macros' outlines
gui::show [join [list \
  {gui::set_display_controls "*" visible false} \
  {gui::set_display_controls "Instances/*" visible true} \
  {gui::set_display_controls "Instances/StdCells/*" visible false} \
  {gui::set_display_controls "Instances/Physical/*" visible false} \
  {gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true} \
  {gui::set_heatmap RUDY ShowLegend 1} \
  "save_image -resolution 0.1 $image_file"] \n] false
