if {![info exists ::env(THREADS)]} {
  set ::env(THREADS) 4
}
source [file dirname [info script]]/../flow/setup.tcl

read_db $::env(ODB_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
if {[info exists ::env(SPEF_FILE)]} {
  read_spef $::env(SPEF_FILE)
  set wires "wires from $::env(SPEF_FILE)"
} else {
  estimate_parasitics -placement
  set wires "wires estimated from the placement"
}
puts "clock report of $::env(ODB_FILE) at the slow corner (0.63 V, 100 C), $wires, late arrivals with derates"

set block [ord::get_db_block]
set failures 0

proc figure {name value unit passed limit} {
  global failures
  if {$value eq ""} {
    puts [format "FAIL %-32s missing %12s %s" $name "" $limit]
    incr failures
    return
  }
  puts [format "%-4s %-32s %8.1f %-5s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $value $unit $limit]
  if {!$passed} {
    incr failures
  }
}

proc latency {iterm} {
  set value [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return ""
  }
  return $value
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc tree_cell {inst} {
  set cell [[sta::db_to_sta_inst $inst] liberty_cell]
  if {[$cell is_buffer] || [$cell is_inverter]} {
    return buffer
  }
  if {[string match ICG* [$cell name]]} {
    return gate
  }
  return sink
}

# Clock pins below a net, through buffers and inverters, and through the clock gates unless told to stop there.
proc sinks_below {net {through_gates 1}} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} {
        continue
      }
      set inst [$load getInst]
      set kind [tree_cell $inst]
      if {$kind eq "buffer" || ($kind eq "gate" && $through_gates)} {
        lappend pending [output_net $inst]
      } elseif {$kind eq "sink"} {
        lappend sinks $load
      }
    }
  }
  return $sinks
}

proc spread {iterms} {
  set values {}
  foreach iterm $iterms {
    set value [latency $iterm]
    if {$value eq ""} {
      return {}
    }
    lappend values $value
  }
  if {![llength $values]} {
    return {}
  }
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# A clock port that reaches a register or a macro directly has no tree.
foreach port {clk_core clk_fabric clk_obs} {
  foreach load [[[$block findBTerm $port] getNet] getITerms] {
    if {[$load isInputSignal] && [tree_cell [$load getInst]] eq "sink"} {
      puts "$port drives [[$load getInst] getName] directly, so the database has no clock tree"
      exit 1
    }
  }
}

# insertion delay and skew per clock, every region and macro included
foreach port {clk_core clk_fabric clk_obs} {
  set range [spread [sinks_below [[$block findBTerm $port] getNet]]]
  if {[llength $range]} {
    lassign $range early late
    figure "$port insertion delay" $late ps [expr {$late <= 350.0}] "at most 350 ps"
    figure "$port skew" [expr {$late - $early}] ps [expr {$late - $early <= 80.0}] "at most 80 ps"
  } else {
    figure "$port insertion delay" "" ps 0 "at most 350 ps"
    figure "$port skew" "" ps 0 "at most 80 ps"
  }
}

# regional gates
foreach region {act cap acc slv} {
  set gate [$block findInst u_cg_${region}.u_icg]
  set value [expr {$gate eq "NULL" ? "" : [latency [$gate findITerm CLK]]}]
  figure "u_cg_$region clock pin" $value ps [expr {$value ne "" && $value >= 100.0 && $value <= 150.0}] \
    "100 to 150 ps"
}

# regions, for the record
set regions [list always-on [sinks_below [[$block findBTerm clk_core] getNet] 0]]
foreach region {act cap acc slv} {
  set gate [$block findInst u_cg_${region}.u_icg]
  if {$gate ne "NULL"} {
    lappend regions $region [sinks_below [[$gate findITerm GCLK] getNet]]
  }
}
foreach {region sinks} $regions {
  set range [spread $sinks]
  if {[llength $range]} {
    puts [format "     region %-9s %5d sinks from %6.1f to %6.1f ps" $region [llength $sinks] {*}$range]
  }
}

# fabric against core at the crossing registers
proc register_clocks {ends side} {
  set iterms {}
  foreach end $ends {
    set clock [[sta::sta_to_db_inst [[get_property $end $side] instance]] findITerm CLK]
    if {$clock ne "NULL"} {
      lappend iterms $clock
    }
  }
  return [lsort -unique $iterms]
}
set to_core [find_timing_paths -from [get_clocks clk_fabric] -to [get_clocks clk_core] -group_path_count 100000 \
  -endpoint_path_count 8]
set to_fabric [find_timing_paths -from [get_clocks clk_core] -to [get_clocks clk_fabric] -group_path_count 100000 \
  -endpoint_path_count 8]
set core_range [spread [concat [register_clocks $to_core endpoint] [register_clocks $to_fabric startpoint]]]
set fabric_range [spread [concat [register_clocks $to_core startpoint] [register_clocks $to_fabric endpoint]]]
if {[llength $core_range] && [llength $fabric_range]} {
  lassign $core_range core_early core_late
  lassign $fabric_range fabric_early fabric_late
  set offset [expr {max($fabric_late - $core_early, $core_late - $fabric_early)}]
  figure "clk_fabric against clk_core" $offset ps [expr {$offset <= 80.0}] "at most 80 ps, crossing registers"
} else {
  figure "clk_fabric against clk_core" "" ps 0 "at most 80 ps, crossing registers"
}

# threshold voltage and utilization
set slvt 0
set instances 0
set cell_area 0.0
set dbu [$block getDbUnitsPerMicron]
# fillers and decaps only fill rows, so they count neither as instances nor as used area
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]]} {
    continue
  }
  incr instances
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
}
set share [expr {100.0 * $slvt / $instances}]
figure "SLVT share of $instances instances" $share % [expr {$share <= 35.0}] "at most 35%"
# The floorplan's own check allows 62% after placement, and the tree and its repairs must stay inside that.
set core [$block getCoreArea]
set utilization [expr {100.0 * $cell_area / ([$core dx] * double([$core dy]) / ($dbu * $dbu))}]
figure "utilization" $utilization % [expr {$utilization <= 62.0}] "at most 62%, from 54% at the floorplan"

if {$failures} {
  puts "clock report: $failures figures fail or are missing"
  exit 1
}
puts "clock report: every figure passes"
