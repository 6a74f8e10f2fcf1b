read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach 30.0

proc centre {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# spares by kind, and the core's standard cells for the area share
set spares {}
set kinds {}
set spare_area 0.0
set cell_area 0.0
set placed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  incr placed
  if {[regexp {^spare_\d+_(\w+)$} [$inst getName] - kind]} {
    regsub {_\d$} $kind {} kind
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && $kind ne "tie"} {
        set used 1
      }
    }
    lappend spares [list $inst $kind $used]
    dict incr kinds $kind
    set spare_area [expr {$spare_area + $area}]
  }
}
if {[llength $spares] == 0} {
  error "spare report: no spare cells in $::env(ODB_FILE)"
}
puts [format "spare report: %d spare cells of %.1f um2, %.2f%% of %.1f um2 of standard cells and taps (%d instances)" \
  [llength $spares] $spare_area [expr {100.0 * $spare_area / $cell_area}] $cell_area $placed]
puts "spare report: by kind [join [lmap {kind count} $kinds {format "%s %d" $kind $count}] {, }]"

# flops by the clock net that they hang on, above the tree's buffers
proc clock_root {net} {
  while 1 {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return "open"
    }
    if {[regexp {^u_cg_(\w+)\.u_icg$} [$driver getName] - region]} {
      return $region
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return "leaf gate [$driver getName]"
    }
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return "[$driver getName]"
    }
    set net [$input getNet]
  }
}
set flop_clocks {}
foreach entry $spares {
  lassign $entry inst kind
  if {$kind eq "dff"} {
    set net [[$inst findITerm CLK] getNet]
    dict incr flop_clocks [expr {$net eq "NULL" ? "open" : [clock_root $net]}]
  }
}
puts "spare report: flops by clock [join [lmap {clock count} $flop_clocks {format "%s %d" $clock $count}] {, }]"

set used_count [llength [lsearch -all -index 2 $spares 1]]
puts "spare report: $used_count spares connected, whose outputs drive a net"

# spares within reach of each part of ECO 2, measured from the centre of the registers that the part joins, free
# ones counted by kind and connected ones apart
set parts {
  actuator {^u_actuator\.(rounded_(re|im)\\\[(1[5-9]|2[01])\\\]|valid\\\[9\\\])}
  core_regs {^u_core_regs\.(sticky|irq_enable|ack_rdata\\\[14\\\]|core_irq|request_wdata\\\[14\\\]|request_wstrb\\\[1\\\])}
}
foreach {part pattern} $parts {
  set xs 0.0
  set ys 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]] && ![string match spare_* [$inst getName]]} {
      lassign [centre $inst] x y
      set xs [expr {$xs + $x}]
      set ys [expr {$ys + $y}]
      incr count
    }
  }
  if {$count == 0} {
    error "spare report: no register of part $part"
  }
  set part_x [expr {$xs / $count}]
  set part_y [expr {$ys / $count}]
  set near {}
  set connected 0
  foreach entry $spares {
    lassign $entry inst kind used
    lassign [centre $inst] x y
    if {hypot($x - $part_x, $y - $part_y) <= $reach} {
      if {$used} {
        incr connected
        continue
      }
      if {$kind eq "dff"} {
        set kind "dff [clock_root [[$inst findITerm CLK] getNet]]"
      }
      dict incr near $kind
    }
  }
  puts [format "spare report: %s part at %.1f %.1f (%d registers), within %.0f um: %d connected, free %s" $part \
    $part_x $part_y $count $reach $connected [join [lmap {kind number} $near {format "%s %d" $kind $number}] {, }]]
}
