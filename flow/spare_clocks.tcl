set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# clock nets that a spare flop may take
set root_net [[$block findBTerm clk_core] getNet]
set fabric_net [[$block findBTerm clk_fabric] getNet]
set allowed [dict create [$root_net getName] always_on [$fabric_net getName] clk_fabric]
foreach region {act cap acc slv} {
  set gate [$block findInst u_cg_$region.u_icg]
  if {$gate eq "NULL"} {
    error "spares: no regional gate u_cg_$region.u_icg"
  }
  dict set allowed [[[$gate findITerm GCLK] getNet] getName] $region
  dict set regional_net $region [[$gate findITerm GCLK] getNet]
}

# A register's clock is counted by the net above its leaf gate: the path up through buffers and leaf or bank gates
# ends at a regional gate's output, the core clock's root net, or another clock.
proc regional_clock {net} {
  global allowed regional_clock_of
  if {[dict exists $allowed [$net getName]]} {
    return [dict get $allowed [$net getName]]
  }
  if {[info exists regional_clock_of($net)]} {
    return $regional_clock_of($net)
  }
  set found other
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    foreach pin {CLK A} {
      set input [[$iterm getInst] findITerm $pin]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set found [regional_clock [$input getNet]]
        break
      }
    }
  }
  set regional_clock_of($net) $found
  return $found
}

set registers {}
set request_registers {}
set saturation_registers {}
set spare_flops {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_*_dff $name]} {
    lappend spare_flops $inst
    continue
  }
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set clock [regional_clock $clock_net]
  if {$clock in {always_on act cap acc slv}} {
    lappend registers [list $x $y $clock]
  }
  if {[string match u_core_regs.request_* $name]} {
    lappend request_registers [list $x $y $clock]
  }
  if {[string match u_actuator.result_* $name]} {
    lappend saturation_registers [list $x $y $clock]
  }
}

proc centre {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc nearest {x y points} {
  set best 1e9
  foreach point $points {
    lassign $point px py
    set best [expr {min($best, hypot($px - $x, $py - $y))}]
  }
  return $best
}

# choice of clock
# Each spare flop takes the regional net that most clk_core registers within 10 um are counted by, and the
# always-on branch where none is near or the count is tied. In the control group the clusters alternate between
# the always-on branch and clk_fabric, in order of distance from the request registers, the nearest always-on.
set control_flops {}
foreach flop $spare_flops {
  lassign [centre $flop] x y
  if {[inside $x $y $control_patch]} {
    lappend control_flops [list [nearest $x $y $request_registers] $flop]
  }
}
set control_clock {}
set index 0
foreach entry [lsort -real -index 0 $control_flops] {
  dict set control_clock [lindex $entry 1] [expr {$index % 2 ? "clk_fabric" : "always_on"}]
  incr index
}

set chosen {}
foreach flop $spare_flops {
  lassign [centre $flop] x y
  if {[dict exists $control_clock $flop]} {
    set choice [dict get $control_clock $flop]
  } else {
    set votes [dict create always_on 0]
    foreach register $registers {
      lassign $register rx ry clock
      if {hypot($rx - $x, $ry - $y) <= 10.0} {
        dict incr votes $clock
      }
    }
    set choice always_on
    set most [dict get $votes always_on]
    dict for {clock count} $votes {
      if {$count > $most} {
        set choice $clock
        set most $count
      }
    }
  }
  switch $choice {
    always_on {set net $root_net}
    clk_fabric {set net $fabric_net}
    default {set net [dict get $regional_net $choice]}
  }
  [$flop findITerm CLK] connect $net
  dict lappend chosen $choice [list $x $y]
}

set counts {}
foreach clock {always_on act cap acc slv clk_fabric} {
  set flops {}
  if {[dict exists $chosen $clock]} {
    set flops [dict get $chosen $clock]
  }
  lappend counts "$clock [llength $flops]"
}
puts "spares: flop clocks [join $counts {, }]"

# flops that ECO 2 needs
# two always-on flops near the request registers of u_core_regs, and one actuator flop beside the saturation
# registers
set near_requests 0
if {[dict exists $chosen always_on]} {
  foreach point [dict get $chosen always_on] {
    set distance [nearest {*}$point $request_registers]
    puts [format "spares: always-on flop at %.1f %.1f, %.1f um from the nearest request register" {*}$point $distance]
    if {$distance <= 15.0} {
      incr near_requests
    }
  }
}
set near_saturation 0
if {[dict exists $chosen act]} {
  foreach point [dict get $chosen act] {
    if {[nearest {*}$point $saturation_registers] <= 15.0} {
      incr near_saturation
    }
  }
}
puts "spares: $near_requests always-on flops within 15 um of the request registers,\
  $near_saturation actuator flops within 15 um of the saturation registers"
if {$near_requests < 2 || $near_saturation < 1} {
  error "spares: ECO 2 needs two always-on flops by the request registers and one actuator flop by the saturation registers"
}
