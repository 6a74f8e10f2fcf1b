set platform_dir $::env(FLOW_HOME)/platforms/asap7
set flow_dir [file normalize [file dirname [info script]]/../flow]
set def_file $::env(CHECK_DEF)

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeram_256x128 fakeram7_64x256} {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $def_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc result {name passed detail} {
  global failures
  puts [format "%-4s %-18s %s" [expr {$passed ? "ok" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr failures
  }
}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# deliberate faults, to see the check fail
if {[info exists ::env(CHECK_BREAK)]} {
  switch $::env(CHECK_BREAK) {
    orientation {
      foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
          $inst setPlacementStatus PLACED
          $inst setOrient R90
          break
        }
      }
    }
    pin {
      place_pin -pin_name tx_out_valid -layer M5 -location [list [um [expr {[$core xMin] + $dbu}]] 0] -force_to_die_boundary
    }
    chain {
      foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
          [$inst findITerm SI] disconnect
          break
        }
      }
    }
    default {
      error "unknown fault $::env(CHECK_BREAK)"
    }
  }
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# outline and utilization
# Each outline is fixed, and its utilization bounds are those of its own plan. The main outline's die of 232.20 x
# 118.26 um around a core of 227.88 x 113.94 um (422 rows) held the frozen netlist's cells and the macros at 54%.
# Scan flops, taps and repair add a few points by placement. Below 53.5% the netlist has shrunk well below the one
# the outline was drawn for, above 62% it has outgrown it. The compact outline (384 rows) starts at 64.9%, and
# release 3.0's placed area comes to 69.7% of its core; 72% leaves 2.3 points for repair and hold cells.
set outlines {
  main    {die {232.20 118.26} core {227.88 113.94} low 53.5 high 62.0}
  compact {die {211.68 108.00} core {207.36 103.68} low 64.5 high 72.0}
}
if {![info exists ::env(OUTLINE)] || ![dict exists $outlines $::env(OUTLINE)]} {
  puts "FAIL outline             OUTLINE names no outline of the check"
  exit 1
}
set outline $::env(OUTLINE)
lassign [dict get $outlines $outline die] fixed_die_width fixed_die_height
lassign [dict get $outlines $outline core] fixed_core_width fixed_core_height
set low [dict get $outlines $outline low]
set high [dict get $outlines $outline high]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set cell_area 0.0
foreach inst $cells {
  set cell_area [expr {$cell_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
}
set macro_area 0.0
foreach inst $macros {
  set macro_area [expr {$macro_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
result outline [expr {abs($die_width - $fixed_die_width) < 0.001 && abs($die_height - $fixed_die_height) < 0.001 &&
                      abs($core_width - $fixed_core_width) < 0.001 && abs($core_height - $fixed_core_height) < 0.001}] \
  [format "%s outline: die %.2f x %.2f um, core %.2f x %.2f um, fixed at %.2f x %.2f and %.2f x %.2f" $outline \
     $die_width $die_height $core_width $core_height $fixed_die_width $fixed_die_height $fixed_core_width $fixed_core_height]
result utilization [expr {$utilization >= $low && $utilization <= $high}] \
  [format "%.1f%% of the core in %d cells and taps and %d macros, %.1f to %.1f allowed" $utilization [llength $cells] \
     [llength $macros] $low $high]

# macro count, grid, orientation and keep-outs
set site_width [expr {round(0.054 * $dbu)}]
set row_height [expr {round(0.27 * $dbu)}]
set halo [expr {round(1.08 * $dbu)}]
set bad {}
foreach inst $macros {
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {[lsearch {R0 MY MX R180} $orient] < 0 || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend bad "[$inst getName] $orient [$inst getPlacementStatus]"
  } elseif {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
    lappend bad "[$inst getName] off the row grid"
  } elseif {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend bad "[$inst getName] outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$other_box xMin] < [$box xMax] && [$box xMin] < [$other_box xMax]
        && [$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax]} {
      lappend bad "[$inst getName] overlaps [$other getName]"
    }
  }
}
result macros [expr {[llength $macros] == 11 && ![llength $bad]}] \
  [expr {[llength $bad] ? [join $bad "; "] : "[llength $macros] macros, R0/MY/MX/R180, on the row grid"}]

set off_track {}
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$iterm getBBox]
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    if {($centre - round(0.012 * $dbu)) % round(0.048 * $dbu)} {
      lappend off_track [$iterm getName]
    }
  }
}
result macro_pins [expr {![llength $off_track]}] \
  [expr {[llength $off_track] ? "[llength $off_track] pins off the M4 tracks, [lindex $off_track 0]" : "every macro pin on an M4 track"}]

set intruders {}
foreach inst $macros {
  set box [$inst getBBox]
  set low_x [expr {[$box xMin] - $halo}]
  set low_y [expr {[$box yMin] - $halo}]
  set high_x [expr {[$box xMax] + $halo}]
  set high_y [expr {[$box yMax] + $halo}]
  foreach cell $cells {
    set cell_box [$cell getBBox]
    if {[$cell_box xMin] < $high_x && [$cell_box xMax] > $low_x && [$cell_box yMin] < $high_y && [$cell_box yMax] > $low_y} {
      lappend intruders [$cell getName]
    }
  }
}
result keep_outs [expr {![llength $intruders]}] \
  [expr {[llength $intruders] ? "[llength $intruders] cells within 1.08 um of a macro, [lindex $intruders 0]" : "no cell within 1.08 um of a macro"}]

# Every macro's pin edge opens on a channel of at least 8 um, never on the back of another macro or on the core
# edge. The side on which the logic of its pins lies is printed too. Constant inputs (a tie cell, directly or through
# buffers) and nets of more than 32 cells, such as clocks, do not count there.
proc constant_net {net} {
  set driver [$net getFirstOutput]
  while {$driver ne "NULL"} {
    set master [[$driver getInst] getMaster]
    if {[string match TIE* [$master getName]]} {
      return 1
    }
    set input [[$driver getInst] findITerm A]
    if {![regexp {^(BUF|HB|INV)} [$master getName]] || $input eq "NULL" || [$input getNet] eq "NULL"} {
      return 0
    }
    set driver [[$input getNet] getFirstOutput]
  }
  return 0
}

set channel [expr {round(8.0 * $dbu)}]
set blocked {}
set sides {}
foreach inst $macros {
  set box [$inst getBBox]
  set pins_east [expr {[$inst getOrient] in {MY R180}}]
  if {$pins_east} {
    set front_low [$box xMax]
    set front_high [expr {[$box xMax] + $channel}]
  } else {
    set front_low [expr {[$box xMin] - $channel}]
    set front_high [$box xMin]
  }
  if {$front_low < [$core xMin] || $front_high > [$core xMax]} {
    lappend blocked "[$inst getName] faces the core edge"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$other_box xMin] < $front_high && [$other_box xMax] > $front_low
        && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
      lappend blocked "[$inst getName] faces [$other getName]"
    }
  }
  set facing 0
  set away 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getSigType] ne "SIGNAL" || $net eq "NULL" || [llength [$net getITerms]] > 33 || [constant_net $net]} {
      continue
    }
    set sum 0.0
    set count 0
    foreach other [$net getITerms] {
      if {![[[$other getInst] getMaster] isBlock]} {
        set sum [expr {$sum + [lindex [[$other getInst] getLocation] 0]}]
        incr count
      }
    }
    if {$count && ($sum / $count > ([$box xMin] + [$box xMax]) / 2.0) == $pins_east} {
      incr facing
    } elseif {$count} {
      incr away
    }
  }
  lappend sides "[$inst getName] $facing/[expr {$facing + $away}]"
}
result macro_channels [expr {![llength $blocked]}] \
  [expr {[llength $blocked] ? [join $blocked "; "] : "every macro's pins open on a channel of 8 um or more"}]
puts "     pin logic on the pin side: [join $sides {, }]"

# pins
proc pin_centre {name} {
  set box [[[[ord::get_db_block] findBTerm $name] getBPins] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc pin_edge {name} {
  global die
  lassign [pin_centre $name] x y
  set margin [expr {round(0.5 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  if {$x - [$die xMin] < $margin} { return west }
  if {[$die xMax] - $x < $margin} { return east }
  if {$y - [$die yMin] < $margin} { return south }
  if {[$die yMax] - $y < $margin} { return north }
  return inside
}

set misplaced {}
set order_in {}
set order_out {}
set control_x {}
set scan_x {}
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$term getBPins]] == 0} {
    lappend misplaced "$name unplaced"
    continue
  }
  set edge [pin_edge $name]
  lassign [pin_centre $name] x y
  switch -glob $name {
    tx_in_* - tx_uplink {
      set wanted west
      lappend order_in [list [string map {tx_in_ "" tx_uplink uplink} $name] $y]
    }
    tx_out_* {
      set wanted east
      lappend order_out [list [string map {tx_out_ ""} $name] $y]
    }
    obs_* {
      set wanted south
    }
    scan_* {
      set wanted north
      lappend scan_x $x
    }
    default {
      set wanted north
      lappend control_x $x
    }
  }
  if {$edge ne $wanted} {
    lappend misplaced "$name on the $edge edge"
  }
}
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0}]
set control_low [tcl::mathfunc::min {*}$control_x]
set control_high [tcl::mathfunc::max {*}$control_x]
if {$control_low < $centre_x - [$core dx] / 6.0 || $control_high > $centre_x + [$core dx] / 6.0} {
  lappend misplaced "control group outside the middle third of the north edge"
}
set scan_west 0
set scan_east 0
foreach x $scan_x {
  if {$x < $control_low} {
    incr scan_west
  } elseif {$x > $control_high} {
    incr scan_east
  } else {
    lappend misplaced "a scan pin inside the control group"
  }
}
if {!$scan_west || !$scan_east} {
  lappend misplaced "scan pins on one side of the control group only"
}
set rank_in [lmap item [lsort -real -index 1 [lsearch -all -inline -not -glob $order_in uplink*]] {lindex $item 0}]
set rank_out [lmap item [lsort -real -index 1 $order_out] {lindex $item 0}]
if {$rank_in ne $rank_out} {
  lappend misplaced "tx_out bit order differs from tx_in"
}
result pins [expr {![llength $misplaced]}] \
  [expr {[llength $misplaced] ? [join [lrange $misplaced 0 4] "; "] : "transmit west and east in one order, observation south, control and scan north"}]

# spare cells
# Each cluster holds one cell of every kind of the kit, named spare_NNN_kind. The cells are fixed inside the core and
# clear of the macros and their halos.
set spare_kit {
  nand2_0 NAND2xp5_ASAP7_75t_R nand2_1 NAND2xp5_ASAP7_75t_R nor2_0 NOR2xp33_ASAP7_75t_R nor2_1 NOR2xp33_ASAP7_75t_R
  nand3 NAND3xp33_ASAP7_75t_R nor3 NOR3xp33_ASAP7_75t_R aoi21 AOI21xp5_ASAP7_75t_R oai21 OAI21xp5_ASAP7_75t_R
  aoi22 AOI22xp5_ASAP7_75t_R ao22 AO22x1_ASAP7_75t_R inv_0 INVx2_ASAP7_75t_R inv_1 INVx2_ASAP7_75t_R
  buf BUFx4f_ASAP7_75t_R xor2 XOR2xp5_ASAP7_75t_L dff DFFHQNx1_ASAP7_75t_R tie TIELOx1_ASAP7_75t_R
}
set spares {}
set spare_flops {}
set spare_area 0.0
set clusters {}
set spare_faults {}
set unfixed {}
set outside {}
set in_halo {}
foreach inst $cells {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  lappend spares $inst
  set master [[$inst getMaster] getName]
  set spare_area [expr {$spare_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
  if {![regexp {^spare_([0-9]{3})_(.+)$} $name -> cluster kind] || ![dict exists $spare_kit $kind]} {
    lappend spare_faults "$name is no cell of the kit"
  } elseif {$master ne [dict get $spare_kit $kind]} {
    lappend spare_faults "$name is a $master"
  } else {
    dict lappend clusters $cluster $kind
    if {$kind eq "dff"} {
      lappend spare_flops $inst
    }
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend unfixed $name
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend outside $name
  }
  foreach macro $macros {
    set macro_box [$macro getBBox]
    if {[$box xMin] < [$macro_box xMax] + $halo && [$box xMax] > [$macro_box xMin] - $halo
        && [$box yMin] < [$macro_box yMax] + $halo && [$box yMax] > [$macro_box yMin] - $halo} {
      lappend in_halo "$name at [$macro getName]"
    }
  }
}
dict for {cluster kinds} $clusters {
  if {[llength $kinds] != [dict size $spare_kit]} {
    lappend spare_faults "cluster $cluster holds [llength $kinds] of the kit's [dict size $spare_kit] cells"
  }
}
foreach {list text} [list $unfixed "not FIXED" $outside "outside the core" $in_halo "within 1.08 um of a macro"] {
  if {[llength $list]} {
    lappend spare_faults "[llength $list] $text, first [lindex $list 0]"
  }
}
set spare_share [expr {$cell_area > 0 ? 100.0 * $spare_area / $cell_area : 0.0}]
result spares [expr {![llength $spare_faults]}] \
  [expr {[llength $spare_faults] ? [join [lrange $spare_faults 0 4] "; "] : ![llength $spares] ? "0 spare cells, 0 spare flops" :
    [format "%d spare cells in %d clusters, %.1f um2 (%.2f%% of the cell area), %d spare flops, fixed inside the core and clear of the macro halos" \
       [llength $spares] [dict size $clusters] $spare_area $spare_share [llength $spare_flops]]}]

# scan chains, traced from each scan_in port through buffers, inverters and the output gate to scan_out
# A spare buffer or inverter is never passed through, so that a chain through one is seen as broken.
proc loads_through_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set through [expr {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]}]
    # the gate in front of each scan output passes its A input while scan_en is high
    if {[string match scan_out_gate_* [$inst getName]] && [[$iterm getMTerm] getName] eq "A"} {
      set through 1
    }
    if {$through && [[$inst findITerm Y] getNet] ne "NULL"} {
      lappend found {*}[loads_through_buffers [[$inst findITerm Y] getNet]]
    } else {
      lappend found [list pin $iterm]
    }
  }
  foreach term [$net getBTerms] {
    lappend found [list port [$term getName]]
  }
  return $found
}

proc clock_port {net} {
  global clock_port_of
  if {[info exists clock_port_of($net)]} {
    return $clock_port_of($net)
  }
  set port ""
  foreach term [$net getBTerms] {
    set port [$term getName]
  }
  if {$port eq ""} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      foreach pin {CLK A} {
        set input [[$driver getInst] findITerm $pin]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
          set port [clock_port [$input getNet]]
          break
        }
      }
    }
  }
  set clock_port_of($net) $port
  return $port
}

set chain_faults {}
set chained 0
set domains {}
for {set chain 0} {$chain < 16} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set domain ""
  set last ""
  while {1} {
    if {$net eq "NULL"} {
      lappend chain_faults "chain $chain open after $length flops"
      break
    }
    set next {}
    foreach load [loads_through_buffers $net] {
      lassign $load kind object
      if {$kind eq "port"} {
        if {$object eq "scan_out\[$chain\]"} {
          lappend next end
        }
      } elseif {[[$object getMTerm] getName] eq "SI"} {
        lappend next [$object getInst]
      }
    }
    if {[llength $next] != 1} {
      lappend chain_faults "chain $chain forks or stops after $length flops"
      break
    }
    if {$next eq "end"} {
      break
    }
    set flop [lindex $next 0]
    set flop_domain [clock_port [[$flop findITerm CLK] getNet]]
    if {$domain eq ""} {
      set domain $flop_domain
    } elseif {$flop_domain ne $domain} {
      lappend chain_faults "chain $chain crosses from $domain to $flop_domain"
    }
    set last $flop
    incr length
    set net [[$flop findITerm QN] getNet]
  }
  if {$last ne "" && [regexp {sync[^./]*[./]stage} [$last getName]]} {
    lappend chain_faults "chain $chain ends on synchronizer [$last getName]"
  }
  if {$length > 700} {
    lappend chain_faults "chain $chain holds $length flops"
  }
  incr chained $length
  lappend domains $domain
}

# spare flops stand outside the chains, the one kind of flop without scan
foreach inst $spares {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [loads_through_buffers [$iterm getNet]] {
      lassign $load kind object
      if {$kind eq "port" && [string match scan_out* $object]} {
        lappend chain_faults "spare [$inst getName] drives $object"
      } elseif {$kind eq "pin" && [[$object getMTerm] getName] eq "SI"} {
        lappend chain_faults "spare [$inst getName] drives the scan input of [[$object getInst] getName]"
      }
    }
  }
}
foreach inst $spare_flops {
  set spare_flop($inst) 1
}
set flops 0
set plain 0
set enable_faults 0
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst $cells {
  set name [[$inst getMaster] getName]
  if {[info exists spare_flop($inst)]} {
    continue
  }
  if {[string match SDFH* $name]} {
    if {[string match spare_* [$inst getName]]} {
      lappend chain_faults "scan flop [$inst getName] has a spare name"
    }
    incr flops
    set net [[$inst findITerm SE] getNet]
    while {$net ne "NULL" && $net ne $scan_enable} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![regexp {^(BUF|HB|INV)} [[[$driver getInst] getMaster] getName]]} {
        set net "NULL"
      } else {
        set net [[[$driver getInst] findITerm A] getNet]
      }
    }
    if {$net eq "NULL"} {
      incr enable_faults
    }
  } elseif {[regexp {^(DFF|DHL|DLL)} $name]} {
    incr plain
  }
}
if {$chained != $flops} {
  lappend chain_faults "$chained of $flops scan flops in the chains"
}
if {$plain} {
  lappend chain_faults "$plain flops without scan"
}
if {$enable_faults} {
  lappend chain_faults "$enable_faults scan enables not fed from scan_en through buffers and inverters"
}
set counts [lmap domain {clk_core clk_fabric clk_obs} {llength [lsearch -all $domains $domain]}]
if {$counts ne {14 1 1}} {
  lappend chain_faults "chains a domain (core, fabric, observation): $counts"
}
result scan_chains [expr {![llength $chain_faults]}] \
  [expr {[llength $chain_faults] ? [join [lrange $chain_faults 0 4] "; "] :
    "16 chains of $flops flops, 14 core, 1 fabric, 1 observation, [llength $spare_flops] spare flops outside them"}]

# routing layers and supply pins
set layer_faults {}
set settings [exec cat {*}[glob $flow_dir/*.tcl]]
set signal_layers [regexp -all -inline {set_routing_layers[^\n]*-signal\s+(M[0-9])-(M[0-9])} $settings]
if {![llength $signal_layers]} {
  lappend layer_faults "no signal layers set in the flow"
}
foreach {match low high} $signal_layers {
  if {[string range $high 1 end] > 7 || [string range $low 1 end] < 1} {
    lappend layer_faults "signal routing on $low to $high"
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach term [$net getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M7"} {
          lappend layer_faults "supply pin of [$net getName] on [[$box getTechLayer] getName]"
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > 7} {
        lappend layer_faults "supply wire on [$layer getName]"
      }
    }
  }
}
result routing_layers [expr {![llength $layer_faults]}] \
  [expr {[llength $layer_faults] ? [join [lsort -unique $layer_faults] "; "] : "signals on $low to $high, supply pins on M7"}]

puts "floorplan check: $failures failed"
exit [expr {$failures ? 1 : 0}]
