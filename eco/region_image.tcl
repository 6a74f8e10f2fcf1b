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

# the window around the ECO's cells, with a margin of 6 um
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set boxes {}
foreach inst [$block getInsts] {
  if {[string match eco1_* [$inst getName]]} {
    lappend boxes [$inst getBBox]
  }
}
if {![llength $boxes]} {
  error "region image: no ECO cells in $::env(LAYOUT_DEF)"
}
set margin 6.0
set west [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] / double($dbu) - $margin}]
set south [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] / double($dbu) - $margin}]
set east [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] / double($dbu) + $margin}]
set north [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]] / double($dbu) + $margin}]

# the new cells highlighted over the cells and their wires
gui::show [join [list \
  {gui::set_display_controls "*" visible false} \
  {gui::set_display_controls "Layers/*" visible true} \
  {gui::set_display_controls "Instances/*" visible true} \
  {gui::set_display_controls "Instances/Physical/*" visible false} \
  {gui::set_display_controls "Misc/Scale bar" visible true} \
  {select -type Inst -name eco1_* -highlight 0} \
  {select -type Net -name eco1_* -highlight 1} \
  "save_image -area {$west $south $east $north} -resolution 0.01 $image_file"] \n] false
