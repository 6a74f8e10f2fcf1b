# layers
# Signals route on M2 to M7 and the trees on M4 to M7. M1 holds the cells' pins and rails and is entered from M2.
# M4 keeps nearly all its tracks and M6 all of them, because the crowded gcell edges are horizontal ones over the
# Gram banks, where the macros block M1 to M4 and M6 alone carries the lane's nets across to the bank multiplexer.
# Over a macro M6 needs no room for vias down to cells.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M4 0.05
set_global_routing_layer_adjustment M5 0.10
set_global_routing_layer_adjustment M6 0.00
set_global_routing_layer_adjustment M7 0.10

# vias off the macro pins
# The macros' M4 signal pins stand 24 nm from their M4 supply bars. A V4 dropped straight onto a pin puts its M4
# enclosure within the wide-metal spacing of a bar, which the router does not see until its final check, so a cut
# blockage along each pin column makes the wires leave the pins on M4 first. The blockages go after routing.
set via_layer [[ord::get_db_tech] findLayer V4]
set inward [expr {round(0.020 * $dbu)}]
set outward [expr {round(0.100 * $dbu)}]
set pin_blockages {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set low_x {}
  set high_x {}
  set low_y {}
  set high_y {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    lappend low_x [$box xMin]
    lappend high_x [$box xMax]
    lappend low_y [$box yMin]
    lappend high_y [$box yMax]
  }
  set pins_west [tcl::mathfunc::min {*}$low_x]
  set pins_east [tcl::mathfunc::max {*}$high_x]
  set outline [$inst getBBox]
  if {$pins_west - [$outline xMin] < [$outline xMax] - $pins_east} {
    set west [expr {$pins_west - $outward}]
    set east [expr {$pins_east + $inward}]
  } else {
    set west [expr {$pins_west - $inward}]
    set east [expr {$pins_east + $outward}]
  }
  set south [expr {[tcl::mathfunc::min {*}$low_y] - $outward}]
  set north [expr {[tcl::mathfunc::max {*}$high_y] + $outward}]
  lappend pin_blockages [odb::dbObstruction_create $block $via_layer $west $south $east $north]
}

# margin under the Gram banks
# The banks stand on the core's south edge, and the lane's nets west of u_gram0 took the 2.16 um die margin under it
# to reach the bank multiplexer east of it, which overflowed M2 there. No cell has a pin in the margin, so M2 and M3
# are closed under each bank and the nets cross over it on M4 and M6. M4 stays open, because the banks' lowest read
# data pins, which both banks' read registers west of u_gram0 need, leave on M4 and overflowed the margin's gcell
# edge by a track with M6 alone. The obstructions stop 0.2 um short of the core, so that wires from a bank's lowest
# pins keep their spacing to them, and go after routing, with the pin blockages.
set core [$block getCoreArea]
set margin_gap [expr {round(0.2 * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64" || [[$inst getBBox] yMin] != [$core yMin]} {
    continue
  }
  set box [$inst getBBox]
  foreach layer_name {M2 M3} {
    lappend pin_blockages [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer_name] \
      [$box xMin] [[$block getDieArea] yMin] [$box xMax] [expr {[$core yMin] - $margin_gap}]]
  }
}
