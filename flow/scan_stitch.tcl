set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# clock domain of each scan flop, traced through gates and buffers to the clock port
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
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      foreach pin {CLK A} {
        set input [$driver findITerm $pin]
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

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
foreach domain {clk_core clk_fabric clk_obs} {
  set members($domain) {}
}
foreach flop $flops {
  set domain [clock_port [[$flop findITerm CLK] getNet]]
  if {![info exists members($domain)]} {
    error "scan: [$flop getName] is clocked from '$domain'"
  }
  lappend members($domain) [list $flop {*}[$flop getLocation]]
}

# chains by location
# A chain runs south through the west half of its strip and back north through the east half, so both of its
# ends lie near the scan ports on the north edge. Bands of 2.16 um are crossed in alternate directions.
proc serpentine {entries direction} {
  set band [expr {round(2.16 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set keyed {}
  foreach entry $entries {
    lassign $entry inst x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list [expr {$direction eq "south" ? -$row : $row}] $along $entry]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

proc balanced_split {entries count} {
  set size [llength $entries]
  set parts {}
  for {set part 0} {$part < $count} {incr part} {
    lappend parts [lrange $entries [expr {$part * $size / $count}] [expr {($part + 1) * $size / $count - 1}]]
  }
  return $parts
}

proc chain_order {entries} {
  lassign [balanced_split [lsort -integer -index 1 $entries] 2] west east
  return [concat [serpentine $west south] [serpentine $east north]]
}

set chains {}
foreach strip [balanced_split [lsort -integer -index 1 $members(clk_core)] 14] {
  lappend chains [chain_order $strip]
}
lappend chains [chain_order $members(clk_fabric)]
lappend chains [chain_order $members(clk_obs)]

# A synchronizer flop never closes a chain, so the last other flop takes its place.
set synchronizer {sync[^./]*[./]stage}
set ordered {}
foreach chain $chains {
  set last [expr {[llength $chain] - 1}]
  while {$last >= 0 && [regexp $synchronizer [[lindex $chain $last 0] getName]]} {
    incr last -1
  }
  if {$last < 0} {
    error "scan: a chain of synchronizer flops only"
  }
  set closing [lindex $chain $last]
  lappend ordered [concat [lreplace $chain $last $last] [list $closing]]
}
set chains $ordered

# stitching
proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set block [ord::get_db_block]
    set net [odb::dbNet_create $block [$block makeNewNetName]]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set block [ord::get_db_block]
  set term [$block findBTerm $name]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $term connect $net
  }
  return $net
}

set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set and_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
proc add_buffer {name input output x y} {
  global buffer_master
  set inst [odb::dbInst_create [ord::get_db_block] $buffer_master $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

set scan_enable [port_net scan_en]
set leaf_size 24
set se_buffers 0
for {set chain 0} {$chain < 16} {incr chain} {
  set entries [lindex $chains $chain]
  set previous [port_net "scan_in\[$chain\]"]
  set wire 0
  set last_x [lindex $entries 0 1]
  set last_y [lindex $entries 0 2]
  foreach entry $entries {
    lassign $entry flop x y
    [$flop findITerm SI] connect $previous
    set previous [output_net [$flop findITerm QN]]
    incr wire [expr {abs($x - $last_x) + abs($y - $last_y)}]
    set last_x $x
    set last_y $y
  }

  # scan enable tree, one buffer a chain and one under it for every 24 flops
  set leaves {}
  set leaf 0
  foreach group [balanced_split $entries [expr {([llength $entries] + $leaf_size - 1) / $leaf_size}]] {
    set leaf_net [odb::dbNet_create $block "scan_en_${chain}_$leaf"]
    set sum_x 0
    set sum_y 0
    foreach entry $group {
      [[lindex $entry 0] findITerm SE] connect $leaf_net
      incr sum_x [lindex $entry 1]
      incr sum_y [lindex $entry 2]
    }
    lappend leaves [list $leaf_net [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
    incr leaf
  }
  set chain_net [odb::dbNet_create $block "scan_en_$chain"]
  set sum_x 0
  set sum_y 0
  set leaf 0
  foreach item $leaves {
    lassign $item leaf_net x y
    set buffer [add_buffer "scan_en_buffer_${chain}_$leaf" $chain_net $leaf_net $x $y]
    incr leaf
    set_dont_touch [$buffer getName]
    incr sum_x $x
    incr sum_y $y
    incr se_buffers
  }
  set buffer [add_buffer "scan_en_buffer_$chain" $scan_enable $chain_net \
    [expr {$sum_x / [llength $leaves]}] [expr {$sum_y / [llength $leaves]}]]
  set_dont_touch [$buffer getName]
  incr se_buffers

  # The chain's last QN, gated by scan_en, takes the place of the tie in front of the output buffer. The gate keeps
  # scan_out at 0 in functional mode, because the last flop of a chain may hold an unknown value after reset.
  set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
  set gate [odb::dbInst_create $block $and_master "scan_out_gate_$chain"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $chain_net
  [$gate findITerm Y] connect $gated
  $gate setLocation {*}[[lindex $entries end 0] getLocation]
  $gate setPlacementStatus PLACED
  set previous $gated

  set out_net [port_net "scan_out\[$chain\]"]
  set driver [$out_net getFirstOutput]
  set buffer_input [expr {$driver eq "NULL" ? "NULL" : [[$driver getInst] findITerm A]}]
  if {$buffer_input ne "NULL"} {
    set tie_net [$buffer_input getNet]
    $buffer_input connect $previous
  } else {
    set tie_net "NULL"
    if {[llength [$out_net getBTerms]] > 1} {
      set out_net [odb::dbNet_create $block "scan_out_$chain"]
      [$block findBTerm "scan_out\[$chain\]"] connect $out_net
    } elseif {$driver ne "NULL"} {
      $driver disconnect
      odb::dbInst_destroy [$driver getInst]
    }
    add_buffer "scan_out_buffer_$chain" $previous $out_net {*}[[lindex $entries end 0] getLocation]
  }
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] <= 1 && [llength [$tie_net getBTerms]] == 0} {
    foreach iterm [$tie_net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $tie_net
  }

  set last [lindex $entries end 0]
  puts [format "scan: chain %2d, %4d flops in %-10s %6.0f um from flop to flop, ends at %s" $chain \
    [llength $entries] [clock_port [[$last findITerm CLK] getNet]] [expr {$wire / double($dbu)}] [$last getName]]
}
global_connect
puts "scan: [llength $flops] flops in 16 chains, $se_buffers scan enable buffers"
