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

# the window around the spares that the ECO connected, with a margin of 6 um
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set boxes {}
set used {}
foreach net [$block getNets] {
  if {![string match eco2_* [$net getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match spare_* [$inst getName]] && [$inst getName] ni $used} {
      lappend used [$inst getName]
      lappend boxes [$inst getBBox]
    }
  }
}
if {![llength $boxes]} {
  error "region image: no spare on an ECO net in $::env(LAYOUT_DEF)"
}
set margin 6.0
set west [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] / double($dbu) - $margin}]
set south [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] / double($dbu) - $margin}]
set east [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] / double($dbu) + $margin}]
set north [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]] / double($dbu) + $margin}]
puts [format "region image: %d spares, window %.1f %.1f %.1f %.1f" [llength $used] $west $south $east $north]

# the connected spares and the ECO's nets highlighted over the cells and their wires
set commands [list \
  {gui::set_display_controls "*" visible false} \
  {gui::set_display_controls "Layers/*" visible true} \
  {gui::set_display_controls "Instances/*" visible true} \
  {gui::set_display_controls "Instances/Physical/*" visible false} \
  {gui::set_display_controls "Misc/Scale bar" visible true}]
foreach name $used {
  lappend commands "select -type Inst -name $name -highlight 0"
}
lappend commands {select -type Net -name eco2_* -highlight 1}
lappend commands "save_image -area {$west $south $east $north} -resolution 0.02 $image_file"
gui::show [join $commands \n] false
