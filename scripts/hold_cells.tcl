# Hold cells of a database by the end that each one pads.
# A hold cell is an instance that the hold repair of the clock-tree and route stages made (hold*), or a delay cell
# of the route ECO stage (eco_*_hold_*). Each is followed through the hold cells after it to the pins that it
# reaches, and counted once by the kind of those pins: a register's data or scan input, by the clock region of its
# clock pin, a memory, an output port or another gate. The report fails on a database without hold cells, on a
# register whose clock pin it cannot trace to a region's head, and on a hold cell that reaches nothing.
read_db $::env(ODB_FILE)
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

set kinds {}
set total 0
foreach inst [$block getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  incr total
  set pending [list $inst]
  set reached {}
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
      set master [$end getMaster]
      set clock [$end findITerm CLK]
      if {[$master isBlock]} {
        lappend reached memory
      } elseif {$clock ne "NULL" && $clock ne $load && ![string match ICG* [$master getName]]} {
        set pin [[$load getMTerm] getName]
        lappend reached "[region_of $clock] [expr {$pin in {D SI} ? $pin : {other pin}}]"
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
  dict incr kinds [join [lsort -unique $reached] " and "]
}
if {$total == 0} {
  error "hold cells: no hold cell in $::env(ODB_FILE)"
}

puts "hold cells of $::env(ODB_FILE) by the ends that they reach"
foreach {kind count} [lsort -stride 2 -index 1 -integer -decreasing $kinds] {
  puts [format "  %-40s %5d" $kind $count]
}
puts [format "  %-40s %5d" total $total]
