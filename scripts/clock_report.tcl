if {![info exists ::env(THREADS)]} {
  set ::env(THREADS) 4
}

# gate enables at one grade
# The parent session runs this script again for each grade with ENABLE_GRADE set. Such a session loads the slow
# and the fast corner, reads the constraints at that grade and prints each clock gate's enable slack.
if {[info exists ::env(ENABLE_GRADE)]} {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
  if {[info exists ::env(PLATFORM_DIR)]} {
    set platform_dir $::env(PLATFORM_DIR)
  }
  set lib_dir $platform_dir/lib/NLDM
  set_thread_count $::env(THREADS)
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
  read_db $::env(ODB_FILE)
  set ::env(SPEED_GRADE) $::env(ENABLE_GRADE)
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FUNC)
  set_propagated_clock [all_clocks]
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  if {[info exists ::env(SPEF_FILE)]} {
    foreach corner {ss ff} {
      read_spef -corner $corner $::env(SPEF_FILE)
    }
  } else {
    estimate_parasitics -placement
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set enable [sta::db_to_sta_pin [$inst findITerm ENA]]
    foreach {check corner side} {setup ss max hold ff min} {
      set path [lindex [find_timing_paths -to $enable -path_delay $side -scenes $corner] 0]
      set slack [expr {$path eq "" ? "" : [get_property $path slack]}]
      if {![string is double -strict $slack] || abs($slack) > 1e6} {
        set slack missing
      }
      puts "enable [$inst getName] $check $slack"
    }
  }
  exit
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

# skew of the core clock at its registers alone, for the record beside the figure above, which has the macro pins
set registers {}
foreach sink [sinks_below [[$block findBTerm clk_core] getNet]] {
  if {![[[$sink getInst] getMaster] isBlock]} {
    lappend registers $sink
  }
}
set range [spread $registers]
if {[llength $range]} {
  puts [format "     clk_core skew without macro pins %6.1f ps, from %6.1f to %6.1f ps" \
    [expr {[lindex $range 1] - [lindex $range 0]}] {*}$range]
}

# regional gates
foreach region {act cap acc slv} {
  set gate [$block findInst u_cg_${region}.u_icg]
  set value [expr {$gate eq "NULL" ? "" : [latency [$gate findITerm CLK]]}]
  figure "u_cg_$region clock pin" $value ps [expr {$value ne "" && $value >= 100.0 && $value <= 150.0}] \
    "100 to 150 ps"
}

# regions, for the record
# A region's sinks are those below its regional gate, through its leaf gates. The always-on region is what clk_core
# reaches past the four regional gates.
set regional_gates [lmap region {act cap acc slv} {$block findInst u_cg_${region}.u_icg}]
proc region_walk {net} {
  global regional_gates gate_region region
  set sinks {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {[$load isOutputSignal] || $inst in $regional_gates} {
        continue
      }
      set kind [tree_cell $inst]
      if {$kind eq "gate"} {
        dict set gate_region $inst $region
      }
      if {$kind ne "sink"} {
        lappend pending [output_net $inst]
      } else {
        lappend sinks $load
      }
    }
  }
  return $sinks
}

proc mean {iterms} {
  set total 0.0
  foreach iterm $iterms {
    set total [expr {$total + [latency $iterm]}]
  }
  return [expr {$total / [llength $iterms]}]
}

set gate_region {}
set region_means {}
foreach region {always-on act cap acc slv} {
  if {$region eq "always-on"} {
    set sinks [region_walk [[$block findBTerm clk_core] getNet]]
  } else {
    set sinks [region_walk [[[$block findInst u_cg_${region}.u_icg] findITerm GCLK] getNet]]
  }
  set range [spread $sinks]
  if {[llength $range]} {
    dict set region_means $region [mean $sinks]
    puts [format "     region %-9s %5d sinks from %6.1f to %6.1f ps, spread %5.1f ps, mean %6.1f ps" $region \
      [llength $sinks] {*}$range [expr {[lindex $range 1] - [lindex $range 0]}] [dict get $region_means $region]]
  }
}

# leaf gates
# Every clock gate other than the regional ones is a leaf gate, found by its cell. Each gate's clock pin and delay
# are given with the mean of its sinks against its region's, and each pin that it clocks must stay within the
# insertion limit.
set leaf_gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || $inst in $regional_gates} {
    continue
  }
  incr leaf_gates
  set clock [latency [$inst findITerm CLK]]
  set output [latency [$inst findITerm GCLK]]
  if {$clock eq "" || $output eq ""} {
    figure "[$inst getName] delay" "" ps 0 "clock pin and output timed"
    continue
  }
  puts [format "     leaf gate %-38s %-20s clock pin %6.1f ps, delay %5.1f ps" [$inst getName] \
    [[$inst getMaster] getName] $clock [expr {$output - $clock}]]
  foreach sink [sinks_below [output_net $inst]] {
    if {[[[$sink getInst] getMaster] isBlock]} {
      set value [latency $sink]
      figure "[[$sink getInst] getName]/[[$sink getMTerm] getName]" $value ps \
        [expr {$value ne "" && $value <= 350.0}] "at most 350 ps, macro clock pin"
    }
  }
  set sinks [sinks_below [output_net $inst]]
  set range [spread $sinks]
  if {[llength $range] && [dict exists $gate_region $inst] && [dict exists $region_means [dict get $gate_region $inst]]} {
    set region [dict get $gate_region $inst]
    puts [format "     %5d sinks from %6.1f to %6.1f ps, mean %+5.1f ps against region %s" [llength $sinks] {*}$range \
      [expr {[mean $sinks] - [dict get $region_means $region]}] $region]
  } elseif {[llength $range]} {
    puts [format "     %5d sinks from %6.1f to %6.1f ps, in no clk_core region" [llength $sinks] {*}$range]
  }
}
puts "     $leaf_gates leaf gates"

# spare flops
# A spare flop's clock is traced up through the tree's buffers to the net above them, which must be a regional
# gate's output, the always-on clk_core branch or clk_fabric. A leaf or bank gate's output fails, because a register
# below it updates only when that bank loads.
proc clock_source {iterm} {
  global regional_gates
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return {fail "open"}
    }
    if {[$net getSigType] in {POWER GROUND}} {
      return [list fail "tied to [$net getName]"]
    }
    foreach term [$net getBTerms] {
      if {[$term getIoType] eq "INPUT"} {
        switch [$term getName] {
          clk_core {return {pass always-on}}
          clk_fabric {return {pass clk_fabric}}
          default {return [list fail "clocked from [$term getName]"]}
        }
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list fail "open, net [$net getName] has no driver"]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} {
      return [list fail "tied to [$net getName]"]
    }
    set kind [tree_cell $inst]
    if {$kind eq "gate"} {
      set index [lsearch -exact $regional_gates $inst]
      if {$index < 0} {
        return [list fail "below leaf or bank gate [$inst getName]"]
      }
      return [list pass [lindex {act cap acc slv} $index]]
    }
    if {$kind ne "buffer" || [$inst findITerm A] eq "NULL"} {
      return [list fail "driven by [$inst getName] ($master)"]
    }
    set net [[$inst findITerm A] getNet]
  }
  return {fail "no source within 64 cells"}
}

set spare_clocks {always-on act cap acc slv clk_fabric}
foreach clock $spare_clocks {
  set spare_sinks($clock) {}
}
set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    lappend spares [list [$inst getName] $inst]
  }
}
set spare_flops 0
foreach entry [lsort -index 0 $spares] {
  lassign $entry name inst
  set master [[$inst getMaster] getName]
  set flop_name [regexp {^spare_[0-9]{3}_dff$} $name]
  if {!$flop_name && ![regexp {^(DFF|SDF|DHL|DLL|ASYNC_DFF)} $master]} {
    continue
  }
  incr spare_flops
  if {!$flop_name || $master ne "DFFHQNx1_ASAP7_75t_R"} {
    puts [format "FAIL %-32s %s, a spare flop is spare_NNN_dff of DFFHQNx1_ASAP7_75t_R" $name $master]
    incr failures
    continue
  }
  lassign [clock_source [$inst findITerm CLK]] verdict clock
  if {$verdict ne "pass"} {
    puts [format "FAIL %-32s clock pin %s" $name $clock]
    incr failures
    continue
  }
  set value [latency [$inst findITerm CLK]]
  if {$value eq ""} {
    puts [format "FAIL %-32s clock pin on %s, not timed" $name $clock]
    incr failures
    continue
  }
  puts [format "     spare flop %-20s %-10s clock pin %6.1f ps" $name $clock $value]
  lappend spare_sinks($clock) [$inst findITerm CLK]
}
set counts {}
foreach clock $spare_clocks {
  set range [spread $spare_sinks($clock)]
  if {[llength $range]} {
    puts [format "     spare flops on %-10s %4d, clock pins from %6.1f to %6.1f ps" $clock \
      [llength $spare_sinks($clock)] {*}$range]
  }
  lappend counts "$clock [llength $spare_sinks($clock)]"
}
puts "     $spare_flops spare flops, by clock: [join $counts {, }]"

# gate enables at both grades
# Setup at SS and hold at FF of every clock gate's enable, each grade in a session of its own, because the
# constraints take the grade when they are read.
foreach grade {1228.8 1474.56} {
  set ::env(ENABLE_GRADE) $grade
  set status [catch {exec [info nameofexecutable] -exit -no_init -no_splash -threads $::env(THREADS) \
    [info script] 2>@1} output]
  unset ::env(ENABLE_GRADE)
  set enables [regexp -all -line -inline {^enable (\S+) (setup|hold) (\S+)$} $output]
  if {$status || ![llength $enables]} {
    puts [join [lrange [split $output \n] end-10 end] \n]
    figure "gate enables at $grade MHz" "" ps 0 "timed in a session of their own"
    continue
  }
  set worst {setup {} hold {}}
  foreach {- gate check slack} $enables {
    if {$slack eq "missing"} {
      figure "$gate enable $check" "" ps 0 "at least 0 ps, $grade MHz"
      continue
    }
    figure "$gate enable $check" $slack ps [expr {$slack >= 0.0}] \
      "at least 0 ps at [expr {$check eq "setup" ? "SS" : "FF"}], $grade MHz"
    if {[dict get $worst $check] eq "" || $slack < [lindex [dict get $worst $check] 1]} {
      dict set worst $check [list $gate $slack]
    }
  }
  dict for {check entry} $worst {
    lassign $entry gate slack
    puts [format "     worst enable %s at %s MHz %6.1f ps, %s" $check $grade $slack $gate]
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
# The floorplan's own check allows 62% after placement on the main outline and 72% on the compact one, and the
# tree and its repairs must stay inside that.
set core [$block getCoreArea]
set utilization [expr {100.0 * $cell_area / ([$core dx] * double([$core dy]) / ($dbu * $dbu))}]
set utilization_bounds {main {62 54} compact {72 64.9}}
if {![info exists ::env(OUTLINE)] || ![dict exists $utilization_bounds $::env(OUTLINE)]} {
  figure "utilization" $utilization % 0 "OUTLINE names no outline"
} else {
  lassign [dict get $utilization_bounds $::env(OUTLINE)] bound start
  figure "utilization" $utilization % [expr {$utilization <= $bound}] "at most $bound%, from $start% at the floorplan"
}

if {$failures} {
  puts "clock report: $failures figures fail or are missing"
  exit 1
}
puts "clock report: every figure passes"
