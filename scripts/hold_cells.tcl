# Hold cells of a database by the end that each one pads and the driver that launches it.
# A hold cell is an instance that the hold repair of the clock-tree and route stages made (hold*), or a delay cell
# of the route ECO stage (eco_*_hold_*). Each is followed through the hold cells after it to the pins that it
# reaches, and counted once by the kind of those pins: a register's data or scan input, by the clock region of its
# clock pin, a memory, an output port or another gate. It is also followed back through the hold cells before it
# to the driver of its chain: a register's output, by clock region and by whether it shares the capturing registers'
# clock net, an input port or another gate. Every scan stitch is counted by whether it stays on one leaf net, and
# each hold cell in front of another gate by the end of the worst hold path through it. The report fails on a
# database without hold cells, on a register whose clock pin it cannot trace to a region's head, on a hold cell that
# reaches nothing, on a chain without a driver and on a hold cell in front of a gate with no hold path through it.
source [file dirname [info script]]/../flow/setup.tcl
read_db $::env(ODB_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
if {[info exists ::env(SPEF_FILE)]} {
  read_spef $::env(SPEF_FILE)
} else {
  estimate_parasitics -placement
}
set block [ord::get_db_block]

proc is_hold {inst} {
  regexp {^(hold|eco_[a-z]+_hold_)} [$inst getName]
}

# The clock region of a register's clock pin: the regional gate, always-on head, fabric head or observation trunk
# that its clock comes through.
proc region_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set name [$inst getName]
    if {[regexp {^u_cg_(act|cap|acc|slv)[./]} $name - region]} {
      return $region
    }
    switch -glob -- $name {
      clock_core_always_on {return always_on}
      clock_fabric_head {return fabric}
      clock_obs_trunk_* {return obs}
    }
    set input NULL
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [[$pin getMTerm] getName] in {A CLK}} {
        set input $pin
      }
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  error "hold cells: the clock of [[$iterm getInst] getName] reaches no region's head"
}

proc output_net {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getNet]
    }
  }
  return NULL
}

proc register_clock {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match ICG* [$master getName]]} {
    return NULL
  }
  return [$inst findITerm CLK]
}

set kinds {}
set gate_cells {}
set pairs {}
set stitch_cells {}
set stitch_kind {}
set total 0
foreach inst [$block getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  incr total

  # capture side
  set pending [list $inst]
  set reached {}
  set capture_nets {}
  while {[llength $pending]} {
    set pending [lassign $pending current]
    set net [output_net $current]
    if {$net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} {
        continue
      }
      set end [$load getInst]
      if {[is_hold $end]} {
        lappend pending $end
        continue
      }
      set clock [register_clock $end]
      if {[[$end getMaster] isBlock]} {
        lappend reached memory
      } elseif {$clock ne "NULL" && $clock ne $load} {
        set pin [[$load getMTerm] getName]
        set kind "[region_of $clock] [expr {$pin in {D SI} ? $pin : {other pin}}]"
        lappend reached $kind
        lappend capture_nets [$clock getNet]
        if {$pin eq "SI"} {
          dict incr stitch_cells [$end getName]
          dict set stitch_kind [$end getName] $kind
        }
      } else {
        lappend reached gate
      }
    }
    if {[llength [$net getBTerms]]} {
      lappend reached "output port"
    }
  }
  if {![llength $reached]} {
    error "hold cells: [$inst getName] reaches no pin"
  }
  set capture [join [lsort -unique $reached] " and "]
  dict incr kinds $capture
  if {"gate" in $reached} {
    lappend gate_cells $inst
  }

  # launch side
  # Plain buffers before the chain are passed as well, so that a port behind its port buffer, or a register behind a
  # rebuffer, is named rather than the buffer.
  set source $inst
  while 1 {
    set net NULL
    foreach pin [$source getITerms] {
      if {[$pin isInputSignal]} {
        set net [$pin getNet]
      }
    }
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$driver eq "NULL"} {
      break
    }
    if {![is_hold [$driver getInst]] && ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set source [$driver getInst]
  }
  set inputs {}
  if {$net ne "NULL"} {
    foreach port [$net getBTerms] {
      if {[$port getIoType] in {INPUT INOUT}} {
        lappend inputs $port
      }
    }
  }
  if {$driver ne "NULL"} {
    set clock [register_clock [$driver getInst]]
    if {[[[$driver getInst] getMaster] isBlock]} {
      set launch memory
    } elseif {$clock ne "NULL"} {
      set launch "[region_of $clock] Q"
      set leaf [$clock getNet]
      set nets [lsort -unique $capture_nets]
      if {$nets eq [list $leaf]} {
        append launch ", same leaf net"
      } elseif {[llength $nets] && $leaf ni $nets} {
        append launch ", other leaf net"
      } elseif {[llength $nets]} {
        append launch ", same and other leaf nets"
      }
    } else {
      set launch logic
    }
  } elseif {[llength $inputs]} {
    set launch "input port"
  } else {
    error "hold cells: the chain of [$inst getName] has no driver"
  }
  dict incr pairs "$capture <- $launch"
}
if {$total == 0} {
  error "hold cells: no hold cell in $::env(ODB_FILE)"
}

puts "hold cells of $::env(ODB_FILE) by the ends that they reach"
foreach {kind count} [lsort -stride 2 -index 1 -integer -decreasing $kinds] {
  puts [format "  %-40s %5d" $kind $count]
}
puts [format "  %-40s %5d" total $total]

puts ""
puts "hold cells by capture <- launch"
foreach {pair count} [lsort -stride 2 -index 1 -integer -decreasing $pairs] {
  puts [format "  %-60s %5d" $pair $count]
}

# padded scan stitches
set stitches {}
dict for {register cells} $stitch_cells {
  dict lappend stitches [dict get $stitch_kind $register] $cells
}
puts ""
puts [format "  %-14s %8s %6s %4s" "scan input" stitches mean max]
foreach kind [lsort [dict keys $stitches]] {
  set counts [dict get $stitches $kind]
  set mean [expr {[tcl::mathop::+ {*}$counts] / double([llength $counts])}]
  puts [format "  %-14s %8d %6.2f %4d" $kind [llength $counts] $mean [tcl::mathfunc::max {*}$counts]]
}

# scan stitches, padded or not
# A stitch runs from the register that drives a scan input, through buffers and hold cells, to that input.
set stitch_counts {}
foreach inst [$block getInsts] {
  set input [$inst findITerm SI]
  set clock [register_clock $inst]
  if {$input eq "NULL" || $clock eq "NULL" || [$input getNet] eq "NULL"} {
    continue
  }
  set padded 0
  set driver [[$input getNet] getFirstOutput]
  while {$driver ne "NULL" && ([is_hold [$driver getInst]] || \
      [regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]])} {
    if {[is_hold [$driver getInst]]} {
      set padded 1
    }
    set net [[[$driver getInst] findITerm A] getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
  }
  set launch [expr {$driver eq "NULL" ? "NULL" : [register_clock [$driver getInst]]}]
  if {$launch eq "NULL"} {
    set kind "from a port or gate"
  } elseif {[$launch getNet] eq [$clock getNet]} {
    set kind "within a leaf net"
  } else {
    set kind "between leaf nets"
  }
  dict incr stitch_counts "$kind $padded"
}
puts ""
puts [format "  %-22s %8s %8s" "scan stitches" all padded]
foreach kind {"within a leaf net" "between leaf nets" "from a port or gate"} {
  set padded [expr {[dict exists $stitch_counts "$kind 1"] ? [dict get $stitch_counts "$kind 1"] : 0}]
  set plain [expr {[dict exists $stitch_counts "$kind 0"] ? [dict get $stitch_counts "$kind 0"] : 0}]
  puts [format "  %-22s %8d %8d" $kind [expr {$padded + $plain}] $padded]
}

# hold cells in front of other gates, by the end of the worst hold path through each
set gate_ends {}
foreach inst $gate_cells {
  set output [sta::db_to_sta_pin [lindex [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}] 0]]
  set paths [find_timing_paths -through $output -path_delay min -group_path_count 1]
  if {![llength $paths]} {
    error "hold cells: no hold path runs through [$inst getName]"
  }
  set end [get_property [lindex $paths 0] endpoint]
  set end_inst [$end instance]
  if {$end_inst eq "NULL" || $end_inst eq ""} {
    set kind "output port"
  } else {
    set master [[sta::sta_to_db_inst $end_inst] getMaster]
    set pin [regsub {\[[0-9]+\]$} [regsub {.*/} [get_full_name $end] {}] {}]
    if {[$master isBlock]} {
      set kind "memory $pin"
    } elseif {[string match ICG* [$master getName]]} {
      set kind "clock gate $pin"
    } else {
      set kind "register $pin"
    }
  }
  dict incr gate_ends $kind
}
puts ""
puts "hold cells in front of other gates, by the end of their worst hold path"
foreach {kind count} [lsort -stride 2 -index 1 -integer -decreasing $gate_ends] {
  puts [format "  %-40s %5d" $kind $count]
}
