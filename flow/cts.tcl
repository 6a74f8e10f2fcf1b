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
# registers is an ICGx4 in SLVT beside them.
set macro_gate_cell ICGx8DC_ASAP7_75t_SL
set bank_gate_cell ICGx4_ASAP7_75t_SL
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

# leaf trees
set leaf_nets [list [[output_net $always_on_head] getName] [[output_net $fabric_head] getName] \
  [[output_net $obs_head] getName]]
dict for {region gate} $gates {
  lappend leaf_nets [[[$gate findITerm GCLK] getNet] getName]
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

# balance
# The gated trees differ in size, and the always-on and fabric trees are small, so the early ones are delayed at
# their head, one buffer at a time, until every region's mean latency is within half a buffer of the latest one.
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
      set cell [[sta::db_to_sta_inst $inst] liberty_cell]
      if {$output ne "NULL" && ([$cell is_buffer] || [string match ICG* [$cell name]])} {
        lappend pending $output
      } else {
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

# A group gets one more buffer of about 25 ps while it is more than half of that early.
proc delay_to {heads target} {
  set cell BUFx4_ASAP7_75t_L
  set delay 25.0
  set steps [dict map {group head} $heads {expr 0}]
  for {set round 0} {$round < 20} {incr round} {
    estimate_parasitics -placement
    set means [dict map {group head} $heads {mean_latency [tree_sinks [output_net $head]]}]
    puts [format "cts: aim %.1f ps, %s" $target [join [lmap {group mean} $means {format "%s %.1f" $group $mean}] {, }]]
    set early [dict keys [dict filter $means script {group mean} {expr {$target - $mean > $delay / 2}}]]
    if {![llength $early]} {
      return
    }
    foreach group $early {
      set head [dict get $heads $group]
      set location [lmap value [$head getLocation] {microns $value}]
      set step [sta::sta_to_db_inst [insert_buffer -net [[output_net $head] getName] -buffer_cell $cell \
        -location $location -buffer_name clock_${group}_delay -net_name clock_${group}_delay]]
      $step rename clock_${group}_delay_[dict get $steps $group]
      dict incr steps $group
      trunk_rule $step
      dict set heads $group $step
    }
  }
  error "cts: [join [dict keys $heads]] not balanced"
}

# leaf gates into the tree
# A leaf gate's sinks lag its clock pin by the gate's delay and the gate's own tree. Each gate's clock pin is moved
# up its region's tree to the net that reaches it nearest to the region's mean latency less that lag. Candidates
# are the three nets nearest the gate whose driver switches up to 25 ps before the aim, and the region's root net,
# which a gate with a deep tree of its own may need even where it arrives after the aim. Each is tried in turn.
proc tree_nets {net} {
  set nets [list $net]
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach load [$net getITerms] {
      set inst [$load getInst]
      set output [output_net $inst]
      if {![$load isOutputSignal] && $output ne "NULL" && [[[sta::db_to_sta_inst $inst] liberty_cell] is_buffer]} {
        lappend nets $output
        lappend pending $output
      }
    }
  }
  return $nets
}

proc arrival {iterm} {
  return [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]
}

proc distance {inst iterm} {
  lassign [$inst getLocation] x0 y0
  lassign [[$iterm getInst] getLocation] x1 y1
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

# A buffer left without loads is removed, and so is the one before it if it then has none.
proc prune {net} {
  while {$net ne "NULL" && [llength [$net getITerms]] == 1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return
    }
    set inst [$driver getInst]
    if {![[[sta::db_to_sta_inst $inst] liberty_cell] is_buffer]} {
      return
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

set leaf_gates [concat $macro_gates $bank_gates]
set region_heads [dict map {region gate} $gates {set gate}]
dict set region_heads always_on $always_on_head
dict set region_heads obs $obs_head
estimate_parasitics -placement
foreach pass {1 2} {
  dict for {region head} $region_heads {
    set nets [tree_nets [output_net $head]]
    set direct {}
    set members {}
    foreach net $nets {
      foreach load [$net getITerms] {
        if {[$load isOutputSignal]} {
          continue
        }
        if {[$load getInst] in $leaf_gates} {
          lappend members [$load getInst]
        } elseif {[[[sta::db_to_sta_inst [$load getInst]] liberty_cell] is_buffer] == 0} {
          lappend direct [sta::db_to_sta_pin $load]
        }
      }
    }
    if {![llength $members] || ![llength $direct]} {
      continue
    }
    set target [mean_latency $direct]
    foreach gate $members {
      set clock [$gate findITerm CLK]
      set lag [expr {[mean_latency [tree_sinks [output_net $gate]]] - [arrival $clock]}]
      set aim [expr {$target - $lag}]
      set home [$clock getNet]
      set candidates {}
      foreach net $nets {
        set driver [$net getFirstOutput]
        set early [expr {$aim - [arrival $driver]}]
        if {$net ne $home && $early >= 0 && $early <= 25.0} {
          lappend candidates [list [distance $gate $driver] $net]
        }
      }
      set best $home
      set best_error [expr {abs([arrival $clock] - $aim)}]
      set start [arrival $clock]
      set tries [lmap candidate [lrange [lsort -real -index 0 $candidates] 0 2] {lindex $candidate 1}]
      set root [output_net $head]
      if {$root ni $tries && $root ne $home} {
        lappend tries $root
      }
      foreach net $tries {
        $clock disconnect
        $clock connect $net
        estimate_parasitics -placement
        set error [expr {abs([arrival $clock] - $aim)}]
        if {$error < $best_error} {
          set best $net
          set best_error $error
        }
      }
      $clock disconnect
      $clock connect $best
      if {$best ne $home} {
        prune $home
        set nets [tree_nets [output_net $head]]
      }
      estimate_parasitics -placement
      puts [format "cts: %-36s lag %5.1f ps, clock pin aimed at %5.1f, from %5.1f to %5.1f ps on %s" [$gate getName] \
        $lag $aim $start [arrival $clock] [$best getName]]
    }
  }
}

set heads [dict map {region gate} $gates {set gate}]
dict set heads always_on $always_on_head
estimate_parasitics -placement
delay_to $heads [tcl::mathfunc::max {*}[lmap head [dict values $heads] {mean_latency [tree_sinks [output_net $head]]}]]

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
delay_to [dict create fabric $fabric_head] [mean_latency $core_crossing]
puts [format "cts: crossing registers, core %.1f ps, fabric %.1f ps" [mean_latency $core_crossing] \
  [mean_latency $fabric_crossing]]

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
