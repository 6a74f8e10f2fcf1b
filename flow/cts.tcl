set platform_dir $::env(FLOW_HOME)/platforms/asap7
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
}
set lib_dir $platform_dir/lib/NLDM
set_thread_count $::env(THREADS)

# corners
# Setup is repaired at the slow corner and hold at the fast one. The macros have only a typical view, which
# stands in both.
define_corners ss ff
foreach {corner tag} {ss SS ff FF} {
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty -corner $corner [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib.gz]] 0]
    }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  foreach macro {fakeregfile_128x64 fakeram_256x128 fakeram7_64x256} {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}

read_db $::env(OUT_DIR)/2_place.odb
read_sdc $::env(SDC_FUNC)
source $platform_dir/setRC.tcl

# The platform's clock wire is an average of all layers. The trees are routed on M5 and M6, so they are
# estimated with M5, which has less than half of that resistance.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc box_microns {box} {
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {microns $value}]
}

# The memory wrappers hold a clock gate beside the macro, so a macro is looked for among the blocks alone.
proc find_one {pattern {blocks_only 0}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [$inst getName]] && (!$blocks_only || [[$inst getMaster] isBlock])} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "cts: [llength $found] instances match $pattern"
  }
  return [lindex $found 0]
}

proc port_centre {name} {
  lassign [box_microns [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]] x0 y0 x1 y1
  return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

proc place_at {inst x y} {
  global dbu
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Buffers the whole net behind its driver at each station in turn, and returns the buffers.
proc trunk {net cell name stations} {
  set buffers {}
  set index 0
  foreach station $stations {
    set buffer [sta::sta_to_db_inst [insert_buffer -net [$net getName] -buffer_cell $cell -location $station \
      -buffer_name ${name}_$index -net_name ${name}_$index]]
    $buffer rename ${name}_$index
    set net [output_net $buffer]
    lappend buffers $buffer
    incr index
  }
  return $buffers
}

# Stations along a path of corner points, at most step microns apart, the first at the path's start.
proc stations {corners step} {
  set points [list [lindex $corners 0]]
  foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    set count [expr {max(1, int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / $step)))}]
    for {set index 1} {$index <= $count} {incr index} {
      lappend points [list [expr {$x0 + ($x1 - $x0) * $index / double($count)}] \
        [expr {$y0 + ($y1 - $y0) * $index / double($count)}]]
    }
  }
  return $points
}

# root point
# The core trunk ends in the accumulate channel between the basis buffers, at the height of the core's centre.
# All four gates and the always-on branch split there.
lassign [box_microns [[find_one {u_basis0[./]} 1] getBBox]] - - basis0_east -
lassign [box_microns [[find_one {u_basis1[./]} 1] getBBox]] basis1_west - - -
lassign [box_microns [$block getCoreArea]] - core_south - core_north
set root_x [expr {($basis0_east + $basis1_west) / 2}]
set root_y [expr {($core_south + $core_north) / 2}]
puts [format "cts: root point at %.2f %.2f" $root_x $root_y]

# regional gates and their enable flops
# Each gate stands 3 um off the root towards its region, its enable flop and the inverter after it beside the
# gate, so that the enable path is short and the gate's clock pin sees the root's latency.
set gate_cell ICGx4_ASAP7_75t_SL
set gate_offsets {act {0 3} cap {3 0} acc {0 -3} slv {-3 0}}
set gates {}
dict for {region offset} $gate_offsets {
  set gate [find_one "^u_cg_${region}\[./\]"]
  $gate swapMaster [[ord::get_db] findMaster $gate_cell]
  set gate_x [expr {$root_x + [lindex $offset 0]}]
  set gate_y [expr {$root_y + [lindex $offset 1]}]
  place_at $gate $gate_x $gate_y
  set inverter [[[$gate findITerm ENA] getNet] getFirstOutput]
  set flop [[[[$inverter getInst] findITerm A] getNet] getFirstOutput]
  if {![string match *gate_en_$region* [[$flop getInst] getName]]} {
    error "cts: the enable of [$gate getName] comes from [[$flop getInst] getName]"
  }
  place_at [$inverter getInst] [expr {$gate_x - 1.5}] $gate_y
  place_at [$flop getInst] [expr {$gate_x - 3.5}] $gate_y
  dict set gates $region $gate
  puts [format "cts: %s at %.2f %.2f, enable from %s" [$gate getName] $gate_x $gate_y [[$flop getInst] getName]]
}

# leaf gates
# Every other clock gate is a leaf gate. One that clocks a macro is an ICGx8DC in SLVT in the row beside the
# macro's clock pin, because the wrapper's RVT ICGx1 gives over 300 ps of slew into the 25 fF pin. One that clocks
# registers is the same cell beside them. Placed as an ICGx4, it was sized up to this cell after its lag had been
# aimed.
set macro_gate_cell ICGx8DC_ASAP7_75t_SL
set bank_gate_cell ICGx8DC_ASAP7_75t_SL
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set macro_gates {}
set bank_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || $inst in [dict values $gates]} {
    continue
  }
  set macro_pin ""
  foreach load [[output_net $inst] getITerms] {
    if {[[[$load getInst] getMaster] isBlock]} {
      set macro_pin $load
    }
  }
  if {$macro_pin eq ""} {
    $inst swapMaster [[ord::get_db] findMaster $bank_gate_cell]
    lappend bank_gates $inst
    continue
  }
  $inst swapMaster [[ord::get_db] findMaster $macro_gate_cell]
  lassign [box_microns [$macro_pin getBBox]] pin_west pin_south pin_east pin_north
  lassign [box_microns [[$macro_pin getInst] getBBox]] macro_west - macro_east -
  set gate_width [microns [[$inst getMaster] getWidth]]
  set gate_x [expr {$pin_west - $macro_west < $macro_east - $pin_east ? $macro_west - $gate_width : $macro_east}]
  set gate_y [expr {$core_south + $row_height * floor((($pin_south + $pin_north) / 2 - $core_south) / $row_height)}]
  place_at $inst $gate_x $gate_y
  lappend macro_gates $inst
}
puts "cts: [llength $macro_gates] leaf gates at macro clock pins, [llength $bank_gates] at register banks"

# bank gate clones
# A gate over a bank is split by place into clones on the same clock, enable and test enable, each over at most
# bank_cluster registers that it drives with no tree of its own. A clone then lags its clock pin by little more than
# its own delay, like a memory's gate, and its clock pin can sit on the region's tree where the tree reaches that
# much earlier. Gates over whole banks of up to 896 registers lagged by 70 to 120 ps, more than the region's root
# could give back, and core skew reached 164 ps.
set bank_cluster 32

proc split_by_place {loads count} {
  if {$count <= 1} {
    return [list $loads]
  }
  set points [lmap load $loads {concat [[$load getInst] getLocation] [list $load]}]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 2}]
  set first [expr {$count / 2}]
  set cut [expr {round([llength $sorted] * $first / double($count))}]
  return [concat [split_by_place [lrange $sorted 0 [expr {$cut - 1}]] $first] \
    [split_by_place [lrange $sorted $cut end] [expr {$count - $first}]]]
}

set clones {}
foreach gate $bank_gates {
  set gated [output_net $gate]
  set loads [lmap load [$gated getITerms] {expr {[$load isOutputSignal] ? [continue] : $load}}]
  set count [expr {int(ceil([llength $loads] / double($bank_cluster)))}]
  if {$count <= 1} {
    continue
  }
  set groups [split_by_place $loads $count]
  for {set index 0} {$index < $count} {incr index} {
    set member $gate
    if {$index > 0} {
      set name "[$gate getName]_clone_$index"
      set member [odb::dbInst_create $block [$gate getMaster] $name]
      foreach pin {CLK ENA SE} {
        [$member findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "${name}_gclk"]
      $net setSigType CLOCK
      [$member findITerm GCLK] connect $net
      foreach load [lindex $groups $index] {
        $load disconnect
        $load connect $net
      }
      lappend clones $member
    }
    set group [lindex $groups $index]
    set sum_x 0
    set sum_y 0
    foreach load $group {
      lassign [[$load getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    place_at $member [microns [expr {$sum_x / [llength $group]}]] [microns [expr {$sum_y / [llength $group]}]]
  }
  puts "cts: [$gate getName] over [llength $loads] registers split into $count gates"
}
set bank_gates [concat $bank_gates $clones]
global_connect

# core trunk
set trunk_cell BUFx16f_ASAP7_75t_L
set trunk_step 16.0
lassign [port_centre clk_core] core_pin_x -
set trunk_top [expr {$core_north - 1.5}]
set core_trunk [trunk [[$block findBTerm clk_core] getNet] $trunk_cell clock_core_trunk \
  [stations [list [list $core_pin_x $trunk_top] [list $root_x [expr {$root_y + 1.5}]]] $trunk_step]]
set root_net [output_net [lindex $core_trunk end]]

# always-on branch
# The branch head stands for a gate's delay, so that its leaves start even with the gated ones. Every load of the
# root but the regional gates hangs below it, the leaf gates of always-on banks among them.
set always_on_loads {}
foreach iterm [$root_net getITerms] {
  if {![$iterm isOutputSignal] && [$iterm getInst] ni [dict values $gates]} {
    lappend always_on_loads [sta::db_to_sta_pin $iterm]
  }
}
set always_on_head [sta::sta_to_db_inst [insert_buffer -load_pins $always_on_loads \
  -buffer_cell BUFx12_ASAP7_75t_L -location [list [expr {$root_x + 3}] [expr {$root_y + 3}]] \
  -buffer_name clock_core_always_on -net_name clock_core_always_on]]
$always_on_head rename clock_core_always_on

# fabric trunk
# It runs down beside the core trunk and back up to the registers, so that the crossing registers of both
# clocks see the same cells and wires at every corner.
lassign [port_centre clk_fabric] fabric_pin_x -
set fabric_trunk [trunk [[$block findBTerm clk_fabric] getNet] $trunk_cell clock_fabric_trunk \
  [stations [list [list [expr {$fabric_pin_x - 2}] $trunk_top] [list [expr {$root_x - 2}] [expr {$root_y + 1.5}]]] \
    $trunk_step]]
set fabric_head [sta::sta_to_db_inst [insert_buffer -net [[output_net [lindex $fabric_trunk end]] getName] \
  -buffer_cell BUFx12_ASAP7_75t_L -location [list [expr {$root_x - 3}] [expr {$root_y + 3}]] \
  -buffer_name clock_fabric_head -net_name clock_fabric_head]]
$fabric_head rename clock_fabric_head

# observation trunk
# From the north pin along the north edge to above the channel between the capture RAMs, then down into it.
lassign [box_microns [[find_one {u_cap_tx[./]} 1] getBBox]] - - cap_tx_east cap_tx_north
lassign [box_microns [[find_one {u_cap_obs[./]} 1] getBBox]] cap_obs_west - - -
set obs_x [expr {($cap_tx_east + $cap_obs_west) / 2}]
lassign [port_centre clk_obs] obs_pin_x -
set obs_path [list [list [expr {$obs_pin_x + 2}] $trunk_top] [list $obs_x $trunk_top] \
  [list $obs_x [expr {$cap_tx_north + 2}]]]
set obs_trunk [trunk [[$block findBTerm clk_obs] getNet] $trunk_cell clock_obs_trunk [stations $obs_path $trunk_step]]
set obs_head [lindex $obs_trunk end]

foreach inst [concat $core_trunk $fabric_trunk $obs_trunk [list $always_on_head $fabric_head]] {
  lassign [$inst getLocation] x y
  puts [format "cts: %-24s %-22s at %7.2f %7.2f" [$inst getName] [[$inst getMaster] getName] [microns $x] [microns $y]]
}

# legal places for the planned cells, which then stay
detailed_placement
set planned [concat $core_trunk $fabric_trunk $obs_trunk [list $always_on_head $fabric_head] [dict values $gates]]
foreach inst [concat $planned $macro_gates] {
  $inst setPlacementStatus FIRM
}

# regions and their leaf gates
set leaf_gates [concat $macro_gates $bank_gates]
set region_heads [dict map {region gate} $gates {set gate}]
dict set region_heads always_on $always_on_head
dict set region_heads fabric $fabric_head
dict set region_heads obs $obs_head
set head_region {}
dict for {region head} $region_heads {
  dict set head_region [output_net $head] $region
}
set gate_region {}
foreach gate $leaf_gates {
  set net [[$gate findITerm CLK] getNet]
  if {![dict exists $head_region $net]} {
    error "cts: leaf gate [$gate getName] hangs on [$net getName], below no region's head"
  }
  dict set gate_region $gate [dict get $head_region $net]
}

# leaf trees
set leaf_nets {}
dict for {region head} $region_heads {
  lappend leaf_nets [[output_net $head] getName]
}
# The leaf trees take no wide-spacing rule. With it, the accumulate tree's upper nets that cross u_gram0 overflowed
# the gcell edge at the bank's corner by a track, where both banks' read data cross the same bank on M6.
clock_tree_synthesis -clk_nets $leaf_nets \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
  -max_skew 30 -apply_ndr none

# trunk wiring
# Every clock net above the leaf trees gets double width and spacing, the delay buffers' nets too as they are
# made. The rule goes on before the trees are measured, because the wider wires are faster.
create_ndr -name clock_trunk -width *2 -spacing *2
proc trunk_rule {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [[$iterm getMTerm] getName] in {A Y CLK GCLK} && [$iterm getNet] ne "NULL"} {
      assign_ndr -ndr clock_trunk -net [[$iterm getNet] getName]
    }
  }
}
foreach inst $planned {
  trunk_rule $inst
}

# tree queries
proc is_buffer {inst} {
  [[sta::db_to_sta_inst $inst] liberty_cell] is_buffer
}

# the clock pins below a net, through buffers and gates
proc tree_sinks {net} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} {
        continue
      }
      set inst [$load getInst]
      set output [output_net $inst]
      if {$output ne "NULL" && ([is_buffer $inst] || [string match ICG* [[$inst getMaster] getName]])} {
        lappend pending $output
      } else {
        lappend sinks [sta::db_to_sta_pin $load]
      }
    }
  }
  return $sinks
}

# a region's buffered nets, and the clock pins on them that are neither buffers nor leaf gates
proc tree_nets {net} {
  set nets [list $net]
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {![$load isOutputSignal] && [output_net $inst] ne "NULL" && [is_buffer $inst]} {
        lappend nets [output_net $inst]
        lappend pending [output_net $inst]
      }
    }
  }
  return $nets
}

proc direct_sinks {nets} {
  set sinks {}
  foreach net $nets {
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {![$load isOutputSignal] && ![is_buffer $inst] && ![string match ICG* [[$inst getMaster] getName]]} {
        lappend sinks [sta::db_to_sta_pin $load]
      }
    }
  }
  return $sinks
}

proc mean_latency {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc spread {pins} {
  set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
  return [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
}

proc arrival {iterm} {
  return [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]
}

proc distance {inst iterm} {
  lassign [$inst getLocation] x0 y0
  lassign [[$iterm getInst] getLocation] x1 y1
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

# A gate's error is the mean of its sinks against its region's aim, the mean of the registers that hang on the
# region's tree directly.
proc region_aims {} {
  global region_heads
  set aims {}
  dict for {region head} $region_heads {
    set direct [direct_sinks [tree_nets [output_net $head]]]
    if {[llength $direct]} {
      dict set aims $region [mean_latency $direct]
    }
  }
  return $aims
}

proc gate_error {gate aims} {
  global gate_region
  return [expr {[mean_latency [tree_sinks [output_net $gate]]] - [dict get $aims [dict get $gate_region $gate]]}]
}

# worst gate errors and each region's spread, as the pass log gives them
proc pass_figures {} {
  global leaf_gates region_heads
  set aims [region_aims]
  set early 0.0
  set late 0.0
  set off 0
  foreach gate $leaf_gates {
    set error [gate_error $gate $aims]
    set early [expr {min($early, $error)}]
    set late [expr {max($late, $error)}]
    if {abs($error) > 5.0} {
      incr off
    }
  }
  set spreads [dict map {region head} $region_heads {format %.1f [spread [tree_sinks [output_net $head]]]}]
  return [list [expr {max(-$early, $late)}] $early $late $off $spreads]
}

# delay cells
set delay_count 0
proc add_delay {group after cell} {
  global delay_count
  set net [output_net $after]
  set location [lmap value [$after getLocation] {microns $value}]
  set name clock_${group}_delay_$delay_count
  incr delay_count
  set inst [sta::sta_to_db_inst [insert_buffer -net [$net getName] -buffer_cell $cell -location $location \
    -buffer_name $name -net_name $name]]
  $inst rename $name
  return $inst
}

proc remove_delay {inst} {
  set input [[$inst findITerm A] getNet]
  set output [output_net $inst]
  foreach load [$output getITerms] {
    if {![$load isOutputSignal]} {
      $load disconnect
      $load connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# leaf gates into the trees
# The builder takes the leaf gates as sinks, so its levels reach deep enough for them and their registers alike. Each
# gate's clock pin then goes to the net that brings the mean of its sinks nearest its region's aim, the mean of the
# registers on the region's tree. Candidates are the six nets nearest the gate whose driver switches up to 20 ps
# before the gate's pin should, and the region's root net, which a gate with a large lag may need even where it
# arrives late. A move is taken only where it shifts the mean of the registers below the net that it leaves and
# the net that it joins by 2 ps at most, since a gate's pin and wire made a leaf's registers up to 20 ps later than
# their neighbours. A pass moves every gate more than 2 ps off its aim, and is then measured again as a whole, because
# each move loads or unloads other gates' nets. Branches that a move leaves without loads stay until the pass to keep
# is chosen, so that each pass's connections can be restored, and are pruned after it. Pruned one move at a time,
# they made the registers that stayed above them earlier by up to 29 ps on the compact outline.
proc prune {net} {
  while {$net ne "NULL" && [llength [$net getITerms]] == 1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      return
    }
    set inst [$driver getInst]
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

proc prune_trees {} {
  global region_heads block
  set before [llength [$block getInsts]]
  dict for {region head} $region_heads {
    foreach net [tree_nets [output_net $head]] {
      if {[llength [$net getITerms]] == 1} {
        prune $net
      }
    }
  }
  return [expr {$before - [llength [$block getInsts]]}]
}

# A pass is scored by its worst gate error or by the most that it widened a region's spread, whichever is larger.
proc log_figures {label {spreads_before {}}} {
  lassign [pass_figures] worst early late off spreads
  puts [format "cts: %s, worst error %.1f ps early, %.1f ps late, %d gates more than 5 ps off, spread %s" $label \
    [expr {-$early}] $late $off $spreads]
  set score $worst
  dict for {region before} $spreads_before {
    set score [expr {max($score, [dict get $spreads $region] - $before)}]
  }
  return [list $score $spreads]
}

proc move_gate {gate region aims} {
  global region_heads
  set head [dict get $region_heads $region]
  set clock [$gate findITerm CLK]
  set start [arrival $clock]
  set error [gate_error $gate $aims]
  set aim [expr {$start - $error}]
  set home [$clock getNet]
  set candidates {}
  foreach net [tree_nets [output_net $head]] {
    set early [expr {$aim - [arrival [$net getFirstOutput]]}]
    if {$net ne $home && $early >= 0 && $early <= 20.0} {
      lappend candidates [list [distance $gate [$net getFirstOutput]] $net]
    }
  }
  set tries [lmap candidate [lrange [lsort -real -index 0 $candidates] 0 5] {lindex $candidate 1}]
  set root [output_net $head]
  if {$root ni $tries && $root ne $home} {
    lappend tries $root
  }
  set best $home
  set best_error [expr {abs($error)}]
  set own [tree_sinks [output_net $gate]]
  set home_sinks [lmap pin [tree_sinks $home] {expr {$pin in $own ? [continue] : $pin}}]
  set home_mean [expr {[llength $home_sinks] ? [mean_latency $home_sinks] : 0.0}]
  foreach net $tries {
    set others [tree_sinks $net]
    set before [mean_latency $others]
    $clock disconnect
    $clock connect $net
    estimate_parasitics -placement
    set error [expr {abs([gate_error $gate $aims])}]
    set shift [expr {abs([mean_latency $others] - $before)}]
    if {[llength $home_sinks]} {
      set shift [expr {max($shift, abs([mean_latency $home_sinks] - $home_mean))}]
    }
    if {$error < $best_error && $shift <= 2.0} {
      set best $net
      set best_error $error
    }
  }
  $clock disconnect
  $clock connect $best
  estimate_parasitics -placement
  if {$best eq $home} {
    return 0
  }
  puts [format "cts: %-36s lag %5.1f ps, clock pin aimed at %5.1f, from %5.1f to %5.1f ps on %s" [$gate getName] \
    [expr {[mean_latency [tree_sinks [output_net $gate]]] - [arrival $clock]}] $aim $start [arrival $clock] \
    [$best getName]]
  return 1
}

# Runs passes until none moves a gate or count have run, and restores the one with the smallest worst error.
proc leaf_passes {round count} {
  global gate_region
  estimate_parasitics -placement
  lassign [log_figures "leaf gates round $round pass 0"] score spreads
  set passes [list [list $score [dict map {gate region} $gate_region {[$gate findITerm CLK] getNet}]]]
  for {set pass 1} {$pass <= $count} {incr pass} {
    set aims [region_aims]
    set moved 0
    dict for {gate region} $gate_region {
      if {abs([gate_error $gate $aims]) > 2.0} {
        incr moved [move_gate $gate $region $aims]
      }
    }
    set score [lindex [log_figures "leaf gates round $round pass $pass, $moved gates moved" $spreads] 0]
    lappend passes [list $score [dict map {gate region} $gate_region {[$gate findITerm CLK] getNet}]]
    if {$moved == 0} {
      break
    }
  }
  set kept 0
  for {set pass 1} {$pass < [llength $passes]} {incr pass} {
    if {[lindex $passes $pass 0] < [lindex $passes $kept 0]} {
      set kept $pass
    }
  }
  dict for {gate net} [lindex $passes $kept 1] {
    set clock [$gate findITerm CLK]
    if {[$clock getNet] ne $net} {
      $clock disconnect
      $clock connect $net
    }
  }
  puts [format "cts: leaf gates round %d, pass %d kept, score %.1f ps" $round $kept [lindex $passes $kept 0]]
}

# gate sizes
# A gate more than 3 ps off its aim where no net suits it, such as a memory's gate with its short lag, is tried at
# each size of its cell, and one still more than 5 ps early then gets a small buffer before its clock pin where that
# brings it within 5 ps. Its size is final, since the tree's cells are kept from here on.
set gate_sizes {ICGx8DC_ASAP7_75t_SL ICGx6p67DC_ASAP7_75t_SL ICGx5p33DC_ASAP7_75t_SL ICGx4DC_ASAP7_75t_SL}
set gate_delay_cells {BUFx2_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L}
proc size_gates {with_delay} {
  global gate_region gate_sizes gate_delay_cells
  estimate_parasitics -placement
  set aims [region_aims]
  dict for {gate region} $gate_region {
    set error [gate_error $gate $aims]
    if {abs($error) <= 3.0} {
      continue
    }
    set size [[$gate getMaster] getName]
    set best_size $size
    set best_error [expr {abs($error)}]
    foreach cell $gate_sizes {
      $gate swapMaster [[ord::get_db] findMaster $cell]
      estimate_parasitics -placement
      set trial [expr {abs([gate_error $gate $aims])}]
      if {$trial < $best_error} {
        set best_size $cell
        set best_error $trial
      }
    }
    $gate swapMaster [[ord::get_db] findMaster $best_size]
    estimate_parasitics -placement
    set clock [$gate findITerm CLK]
    set location [lmap value [$gate getLocation] {microns $value}]
    set name "[$gate getName]_clock_delay"
    set best_cell ""
    foreach cell [expr {$with_delay && [gate_error $gate $aims] < -5.0 ? $gate_delay_cells : {}}] {
      set inst [sta::sta_to_db_inst [insert_buffer -load_pins [list [sta::db_to_sta_pin $clock]] -buffer_cell $cell \
        -location $location -buffer_name $name -net_name $name]]
      estimate_parasitics -placement
      set trial [expr {abs([gate_error $gate $aims])}]
      if {$trial < $best_error && $trial <= 5.0} {
        set best_cell $cell
        set best_error $trial
      }
      remove_delay $inst
    }
    if {$best_cell ne ""} {
      set inst [sta::sta_to_db_inst [insert_buffer -load_pins [list [sta::db_to_sta_pin $clock]] \
        -buffer_cell $best_cell -location $location -buffer_name $name -net_name $name]]
      $inst rename $name
    }
    estimate_parasitics -placement
    if {$best_size ne $size || $best_cell ne ""} {
      puts [format "cts: %-36s %+.1f ps, as %s%s %+.1f ps" [$gate getName] $error $best_size \
        [expr {$best_cell ne "" ? " after $best_cell" : ""}] [gate_error $gate $aims]]
    }
  }
}

size_gates 0
leaf_passes 1 6
set pruned [prune_trees]
puts "cts: $pruned buffers without loads pruned"
if {$pruned} {
  leaf_passes 2 3
  puts "cts: [prune_trees] buffers without loads pruned"
}
size_gates 1

estimate_parasitics -placement
log_figures "leaf gates placed"

# balance
# The gated trees differ in size, and the always-on and fabric trees are small, so the early ones are delayed at
# their head. The aim is fixed first, at the latest region's mean. A group's delay is a chain of coarse cells of
# about 25 ps and a tail of none, one or two fine cells of 6 to 20 ps. Every tail is tried after each count of
# coarse cells, with the cells at their place and the wires estimated again, until the coarse cells alone pass the
# aim, and the chain that brings the group's mean nearest the aim is built.
set coarse_cell BUFx4_ASAP7_75t_L
set fine_cells {BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx5_ASAP7_75t_L \
  BUFx4f_ASAP7_75t_L}
set tails {{}}
foreach first $fine_cells {
  lappend tails [list $first]
}
foreach first $fine_cells {
  foreach second [lrange $fine_cells [lsearch $fine_cells $first] end] {
    lappend tails [list $first $second]
  }
}

proc balance {group head pins aim} {
  global coarse_cell tails
  set chain {}
  set best {}
  while {[llength $chain] <= 8} {
    set last [expr {[llength $chain] ? [lindex $chain end] : $head}]
    foreach tail $tails {
      set added {}
      foreach cell $tail {
        lappend added [add_delay $group [expr {[llength $added] ? [lindex $added end] : $last}] $cell]
      }
      estimate_parasitics -placement
      set mean [mean_latency $pins]
      if {![llength $best] || abs($mean - $aim) < abs([lindex $best 0] - $aim)} {
        set best [list $mean [llength $chain] $tail]
      }
      foreach inst [lreverse $added] {
        remove_delay $inst
      }
    }
    estimate_parasitics -placement
    if {[mean_latency $pins] > $aim} {
      break
    }
    lappend chain [add_delay $group $last $coarse_cell]
  }
  lassign $best mean coarse tail
  foreach inst [lreverse [lrange $chain $coarse end]] {
    remove_delay $inst
  }
  set chain [lrange $chain 0 [expr {$coarse - 1}]]
  foreach cell $tail {
    lappend chain [add_delay $group [expr {[llength $chain] ? [lindex $chain end] : $head}] $cell]
  }
  foreach inst $chain {
    trunk_rule $inst
  }
  estimate_parasitics -placement
  puts [format "cts: %s delayed by %d x %s%s, mean %.1f ps against %.1f" $group $coarse $coarse_cell \
    [join [lmap cell $tail {string cat " + " $cell}] ""] [mean_latency $pins] $aim]
  return [mean_latency $pins]
}

estimate_parasitics -placement
set core_regions {act cap acc slv always_on}
set region_pins [dict map {region head} [dict filter $region_heads key {*}$core_regions] {tree_sinks [output_net $head]}]
set means [dict map {region pins} $region_pins {mean_latency $pins}]
set aim [tcl::mathfunc::max {*}[dict values $means]]
puts [format "cts: aim %.1f ps, %s" $aim [join [lmap {region mean} $means {format "%s %.1f" $region $mean}] {, }]]
dict for {region pins} $region_pins {
  dict set means $region [balance $region [dict get $region_heads $region] $pins $aim]
}
puts [format "cts: balanced, %s" [join [lmap {region mean} $means {format "%s %.1f" $region $mean}] {, }]]

# fabric against the core at the crossing registers
proc clock_pins {ends side} {
  set pins {}
  foreach end $ends {
    set inst [sta::sta_to_db_inst [[get_property $end $side] instance]]
    lappend pins [sta::db_to_sta_pin [$inst findITerm CLK]]
  }
  return [lsort -unique $pins]
}
set to_core [find_timing_paths -from [get_clocks clk_fabric] -to [get_clocks clk_core] -group_path_count 100000 \
  -endpoint_path_count 8]
set to_fabric [find_timing_paths -from [get_clocks clk_core] -to [get_clocks clk_fabric] -group_path_count 100000 \
  -endpoint_path_count 8]
set core_crossing [lsort -unique [concat [clock_pins $to_core endpoint] [clock_pins $to_fabric startpoint]]]
set fabric_crossing [lsort -unique [concat [clock_pins $to_core startpoint] [clock_pins $to_fabric endpoint]]]
puts "cts: [llength $core_crossing] core and [llength $fabric_crossing] fabric registers at the crossing"
balance fabric $fabric_head $fabric_crossing [mean_latency $core_crossing]
puts [format "cts: crossing registers, core %.1f ps, fabric %.1f ps" [mean_latency $core_crossing] \
  [mean_latency $fabric_crossing]]

# final trees
set figures [pass_figures]
puts [format "cts: final trees, leaf gate error %.1f ps early, %.1f ps late, %d gates more than 5 ps off, spread %s" \
  [expr {-[lindex $figures 1]}] [lindex $figures 2] [lindex $figures 3] [lindex $figures 4]]
set aims [region_aims]
foreach gate $leaf_gates {
  puts [format "cts: leaf gate %-44s %-10s %+5.1f ps against its region's registers" [$gate getName] \
    [dict get $gate_region $gate] [gate_error $gate $aims]]
}

detailed_placement

# The trees are balanced by hand, so timing repair must leave their cells as they are.
set tree_cells 0
foreach port {clk_core clk_fabric clk_obs} {
  set pending [list [[$block findBTerm $port] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach load [$net getITerms] {
      set inst [$load getInst]
      set output [output_net $inst]
      if {[$load isOutputSignal] || $output eq "NULL" || [[$inst getMaster] isBlock]} {
        continue
      }
      set cell [[sta::db_to_sta_inst $inst] liberty_cell]
      if {[$cell is_buffer] || [string match ICG* [$cell name]]} {
        set_dont_touch [sta::db_to_sta_inst $inst]
        incr tree_cells
        lappend pending $output
      }
    }
  }
}
puts "cts: $tree_cells clock cells kept"

# The spare flops are sinks of the built trees now, and are kept as they are from here on like the other spares.
set spare_flops 0
foreach inst [$block getInsts] {
  if {[string match spare_*_dff [$inst getName]]} {
    $inst setDoNotTouch 1
    incr spare_flops
  }
}
puts "cts: $spare_flops spare flops kept"

# scan stitch order by leaf net
# The chains were stitched by location at placement, before the leaf nets existed, and half of their stitches crossed
# from one leaf net to another. Those took 893 of the 953 padded stitches in run p34, against 38 on stitches within a
# leaf net. Each chain keeps its flops, its closing flop and its length, and its flops are reordered so that those on
# one leaf net follow each other. The leaf nets follow the order of their flops' mean place in the old chain, so that
# the chain still runs through its strip, and each net's flops go from the one nearest the last flop to the nearest
# left. Kept in the old order within each net, the stitches were 29% longer from cell to cell (run p36).
proc scan_driver {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return $net
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      return $inst
    }
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return NULL
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

proc place_gap {point flop} {
  lassign $point x0 y0
  lassign [$flop getLocation] x1 y1
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

set successor {}
set scan_flops 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  incr scan_flops
  set from [scan_driver [[$inst findITerm SI] getNet]]
  if {$from eq "NULL"} {
    error "cts: the scan input of [$inst getName] traces to no flop or port"
  }
  dict set successor $from $inst
}
set crossings_before 0
set crossings 0
set stitched 0
set released {}
for {set chain 0} {$chain < 16} {incr chain} {
  set from [[[$block findBTerm "scan_in\[$chain\]"] getNet] getName]
  set flops {}
  set key [$block findNet $from]
  while {[dict exists $successor $key]} {
    set key [dict get $successor $key]
    lappend flops $key
  }
  if {![llength $flops]} {
    error "cts: scan chain $chain has no flops"
  }
  set head_net [[[lindex $flops 0] findITerm SI] getNet]
  set closing [lindex $flops end]
  set groups {}
  set index 0
  foreach flop [lrange $flops 0 end-1] {
    dict lappend groups [[$flop findITerm CLK] getNet] [list $index $flop]
    incr index
  }
  set keyed [dict values [dict map {net members} $groups {
    list [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 0}]] / double([llength $members])}] \
      [lmap member $members {lindex $member 1}]
  }]]
  set here [[lindex $flops 0] getLocation]
  set order {}
  foreach group [lsort -real -index 0 $keyed] {
    set left [lindex $group 1]
    while {[llength $left]} {
      set next 0
      set best Inf
      set index 0
      foreach flop $left {
        set gap [place_gap $here $flop]
        if {$gap < $best} {
          set best $gap
          set next $index
        }
        incr index
      }
      set flop [lindex $left $next]
      set left [lreplace $left $next $next]
      lappend order $flop
      set here [$flop getLocation]
    }
  }
  lappend order $closing
  set previous_leaf ""
  foreach flop $flops {
    set leaf [[$flop findITerm CLK] getNet]
    if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
      incr crossings_before
    }
    set previous_leaf $leaf
  }
  set net $head_net
  set previous_leaf ""
  foreach flop $order {
    set input [$flop findITerm SI]
    set old [$input getNet]
    if {$old ne $net} {
      $input disconnect
      $input connect $net
      lappend released $old
    }
    set leaf [[$flop findITerm CLK] getNet]
    if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
      incr crossings
    }
    set previous_leaf $leaf
    set net [[$flop findITerm QN] getNet]
    incr stitched
  }
}
if {$stitched != $scan_flops} {
  error "cts: $stitched of $scan_flops scan flops found in the 16 chains"
}

# buffers left without loads on the old stitches
set removed 0
foreach net [lsort -unique $released] {
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
      break
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set net $input
  }
}
puts "cts: $scan_flops scan flops restitched by leaf net, $crossings stitches between leaf nets against\
  $crossings_before, $removed stitch buffers removed"

# timing repair
# Port budgets follow the balanced tree, so the constraints are read again now.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Setup repair sizes every cell at once, and left to itself it takes the hold delay cells as small buffers: one on
# the core reset's stem cost the fabric crossings 30 ps. Those cells are kept for hold repair alone.
set delay_cells [get_lib_cells */HB*]
set_dont_use $delay_cells
repair_timing -setup
unset_dont_use $delay_cells
set hold_margin 10
set branch_margin $hold_margin
set branch_stage cts
set branch_parasitics -placement
source [file dirname [info script]]/hold_branches.tcl
repair_timing -hold -hold_margin $hold_margin
foreach net $branch_stems {
  unset_dont_touch [get_nets $net]
}
detailed_placement
check_placement

# figures
proc slack_summary {corner side} {
  set worst ""
  foreach end [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1] {
    set slack [get_property $end slack]
    set worst [expr {$worst eq "" ? $slack : min($worst, $slack)}]
  }
  set total 0.0
  set failing 0
  foreach end [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1000000 -endpoint_path_count 1 \
      -slack_max 0] {
    set total [expr {$total + [get_property $end slack]}]
    incr failing
  }
  return [format "worst slack %.1f ps, TNS %.1f ps, %d failing ends" $worst $total $failing]
}
estimate_parasitics -placement
puts "cts: setup at ss, [slack_summary ss max]"
puts "cts: hold at ff, [slack_summary ff min]"

set report_dir $::env(OUT_DIR)/reports
file mkdir $report_dir
report_checks -path_delay max -scenes ss -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance fanout} > $report_dir/3_cts_setup_ss.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance fanout} > $report_dir/3_cts_hold_ff.rpt
report_clock_skew > $report_dir/3_cts_skew.rpt
report_clock_latency > $report_dir/3_cts_latency.rpt

write_db $::env(OUT_DIR)/3_cts.odb
