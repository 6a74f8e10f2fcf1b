# Leaf gate trace: runs the clock-tree stage on a placed database in a folder of its own, up to the point where
# the trees are final and kept, and reports each leaf gate's sinks against its region's registers there, with each
# region's mean and spread. It also follows the leaf gates that the stage moves within a pass, printing the gates
# already moved in that pass whose clock pin arrival a later move changed by more than 1 ps. The registers of
# clk_core are measured when the stage first estimates its wires and again when the regions' balancing starts, and
# those that the leaf-gate step made more than 5 ps earlier or later are counted, the earliest listed. It writes no
# database, and fails if the stage stops anywhere else, does not balance or has no leaf gate. TRACE_REGISTERS, a
# pattern of register clock pin names, names registers to follow after each move like the gates, at most 20 of
# them, and the trace fails if it matches none.
# Arrivals are the stage's own: late rising arrivals at SS with wires estimated from the placement.
set trace_stop "leaf gate trace: the trees are final"
set trace_aims {}
set trace_seen {}
set trace_pass_members {}
set trace_arrivals {}
set trace_kept {}
set trace_registers_before {}
set trace_registers_kept {}

# the clock pins of clk_core's registers and their late rising arrivals
proc trace_registers {} {
  set found {}
  foreach pin [all_registers -clock_pins -clock clk_core] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      continue
    }
    dict set found [get_full_name $pin] [get_property $pin arrival_max_rise]
  }
  return $found
}

# The stage first estimates its wires just before the leaf gates move.
rename estimate_parasitics trace_estimate_parasitics
proc estimate_parasitics {args} {
  trace_estimate_parasitics {*}$args
  if {![dict size $::trace_registers_before]} {
    set ::trace_registers_before [trace_registers]
  }
}

rename puts trace_puts
proc puts {args} {
  trace_puts {*}$args
  if {[llength $args] != 1} {
    return
  }
  set line [lindex $args 0]
  if {[regexp {^cts: (\S+)\s+lag\s+\S+ ps, clock pin aimed at\s+(\S+), from\s+\S+ to\s+(\S+) ps on (\S+)$} $line - \
      gate aim reached net]} {
    trace_move $gate $aim $reached $net
  } elseif {[string match {cts: leaf gates round * pass *} $line]} {
    set ::trace_seen {}
    set ::trace_pass_members {}
  } elseif {[string match {cts: aim *} $line] && ![dict size $::trace_kept]} {
    trace_keep
  } elseif {[string match {cts: * clock cells kept} $line]} {
    error $::trace_stop
  }
}

proc trace_move {gate aim reached net} {
  global trace_aims trace_seen trace_pass_members trace_arrivals
  dict set trace_seen $gate 1
  dict set trace_aims $gate [list $aim $reached $net]
  dict set trace_arrivals $gate $reached
  set block [ord::get_db_block]
  foreach other $trace_pass_members {
    set now [arrival [[$block findInst $other] findITerm CLK]]
    set before [dict get $trace_arrivals $other]
    if {abs($now - $before) > 1.0} {
      trace_puts [format "trace: %s %.1f -> %.1f ps after %s moved to %s" $other $before $now $gate $net]
      dict set trace_arrivals $other $now
    }
  }
  lappend trace_pass_members $gate
  if {[info exists ::env(TRACE_REGISTERS)]} {
    trace_follow_registers "$gate moved to $net"
  }
}

proc trace_follow_registers {event} {
  global trace_followed
  if {![info exists trace_followed]} {
    set trace_followed [dict filter $::trace_registers_before key $::env(TRACE_REGISTERS)]
    if {![dict size $trace_followed] || [dict size $trace_followed] > 20} {
      error "leaf gate trace: TRACE_REGISTERS matches [dict size $trace_followed] register clock pins, not 1 to 20"
    }
  }
  dict for {pin before} $trace_followed {
    set now [get_property [get_pins $pin] arrival_max_rise]
    if {abs($now - $before) > 1.0} {
      trace_puts [format "trace: register %s %.1f -> %.1f ps after %s" $pin $before $now $event]
      dict set trace_followed $pin $now
    }
  }
}

proc trace_keep {} {
  set ::trace_balanced 1
  set ::trace_registers_kept [trace_registers]
  set block [ord::get_db_block]
  foreach gate [dict keys $::trace_aims] {
    dict set ::trace_kept $gate [arrival [[$block findInst $gate] findITerm CLK]]
  }
}

if {[catch {source flow/cts.tcl} message] && $message ne $trace_stop} {
  error "leaf gate trace: the clock-tree stage stopped before its trees were final: $message"
}
if {![dict size $gate_region]} {
  error "leaf gate trace: the stage has no leaf gate"
}
if {![info exists trace_balanced]} {
  error "leaf gate trace: the stage did not balance its regions"
}

# each gate's sinks against its region's registers, on the final trees
set aims [region_aims]
set early 0
set late 0
trace_puts "leaf gate trace: each leaf gate's sinks against the mean of its region's registers on the final trees (ps)"
foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict keys $gate_region]] {
  set off [gate_error $gate $aims]
  if {$off < -5.0} {
    incr early
  } elseif {$off > 5.0} {
    incr late
  }
  trace_puts [format "gate %-60s %-9s %-24s off %+6.1f on %s" [$gate getName] [dict get $gate_region $gate] \
    [[$gate getMaster] getName] $off [[[$gate findITerm CLK] getNet] getName]]
}
trace_puts "leaf gate trace: [dict size $gate_region] gates, $early more than 5 ps before their region's registers and\
  $late more than 5 ps after them"
dict for {region head} $region_heads {
  set sinks [tree_sinks [output_net $head]]
  trace_puts [format "leaf gate trace: region %-9s %5d sinks, mean %6.1f ps, spread %5.1f ps" $region [llength $sinks] \
    [mean_latency $sinks] [spread $sinks]]
}

# the registers that the leaf-gate step made earlier or later
set moved {}
set earlier 0
set later 0
dict for {pin kept} $trace_registers_kept {
  if {![dict exists $trace_registers_before $pin]} {
    error "leaf gate trace: $pin has no arrival from before the leaf gates moved"
  }
  set before [dict get $trace_registers_before $pin]
  set shift [expr {$kept - $before}]
  if {$shift < -5.0} {
    incr earlier
  } elseif {$shift > 5.0} {
    incr later
  }
  lappend moved [list $shift $pin $before $kept]
}
trace_puts "leaf gate trace: [dict size $trace_registers_kept] registers of clk_core, $earlier made more than 5 ps\
  earlier by the leaf-gate step and $later more than 5 ps later; the earliest of them:"
foreach row [lrange [lsort -real -index 0 $moved] 0 11] {
  lassign $row shift pin before kept
  trace_puts [format "register %-56s %6.1f -> %6.1f ps (%+.1f)" $pin $before $kept $shift]
}
