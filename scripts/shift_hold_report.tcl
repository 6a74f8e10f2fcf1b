set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set_thread_count $::env(THREADS)

define_corners ff
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty -corner ff [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_FF_nldm_*.lib.gz]] 0]
  }
  read_liberty -corner ff $lib_dir/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
}
foreach macro {fakeregfile_128x64 fakeram_256x128 fakeram7_64x256} {
  read_liberty -corner ff $lib_dir/$macro.lib
}
read_db $::env(ODB_FILE)
set block [ord::get_db_block]

# clock branch of a register: the clock gates between its clock pin and the clock port, nearest first
proc clock_branch {inst} {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} {
    return [[$inst getMaster] getName]
  }
  set net [$clock_pin getNet]
  set branch {}
  while {![llength [$net getBTerms]]} {
    set driver [[$net getFirstOutput] getInst]
    if {[string match ICG* [[$driver getMaster] getName]]} {
      lappend branch [$driver getName]
    }
    foreach pin {CLK A} {
      set input [$driver findITerm $pin]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set net [$input getNet]
        break
      }
    }
  }
  lappend branch [[lindex [$net getBTerms] 0] getName]
  return [join $branch " < "]
}

proc point_branch {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} {
    return port
  }
  return [clock_branch [$iterm getInst]]
}

# ends under the hold margin at ff, one line each
if {[info exists ::env(SDC_FILE)]} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  source $platform_dir/setRC.tcl
  read_spef -corner ff $::env(SPEF_FILE)
  set margin $::env(HOLD_MARGIN)
  set ends [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max $margin]
  puts "shift hold: [llength $ends] ends under $margin ps at ff"
  foreach end $ends {
    set start [get_property $end startpoint]
    set finish [get_property $end endpoint]
    puts [format "end %6.1f  %-4s %s (%s) -> %s (%s)" [get_property $end slack] \
      [lindex [split [get_full_name $finish] /] end] [get_full_name $start] [point_branch $start] \
      [get_full_name $finish] [point_branch $finish]]
  }
}

# instance names, for a later comparison
if {[info exists ::env(CELLS_OUT)]} {
  set file [open $::env(CELLS_OUT) w]
  foreach inst [$block getInsts] {
    puts $file [list [$inst getName] [[$inst getMaster] getName]]
  }
  close $file
}

# cells added since an earlier list, by the net that they hang from
if {[info exists ::env(CELLS_BEFORE)]} {
  set file [open $::env(CELLS_BEFORE)]
  set earlier {}
  foreach line [split [string trim [read $file]] \n] {
    dict set earlier [lindex $line 0] 1
  }
  close $file

  proc added {inst} {
    global earlier
    return [expr {![dict exists $earlier [$inst getName]]}]
  }

  # the added cells below a net, and the pins of older cells that they drive
  proc below {net} {
    set cells {}
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[added $inst]} {
        lassign [below [[$inst findITerm Y] getNet]] more_cells more_sinks
        lappend cells [$inst getName] {*}$more_cells
        lappend sinks {*}$more_sinks
      } else {
        lappend sinks [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
    return [list $cells $sinks]
  }

  set count 0
  set stems 0
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [added [$driver getInst]]} {
      continue
    }
    set first {}
    set direct 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[added [$iterm getInst]]} {
        lappend first $iterm
      } else {
        incr direct
      }
    }
    if {![llength $first]} {
      continue
    }
    set cells {}
    set sinks {}
    foreach iterm $first {
      set inst [$iterm getInst]
      lassign [below [[$inst findITerm Y] getNet]] more_cells more_sinks
      lappend cells [$inst getName] {*}$more_cells
      lappend sinks {*}$more_sinks
    }
    incr count [llength $cells]
    incr stems
    puts [format "net %s from %s/%s, %d cells, %d other loads, serves %s" [$net getName] \
      [[$driver getInst] getName] [[$driver getMTerm] getName] [llength $cells] $direct [join $sinks " "]]
  }
  puts "shift hold: $count cells added on $stems nets"
}

# chain order, traced from each scan input through buffers and inverters
if {[info exists ::env(CHAINS_OUT)]} {
  set next {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm SI] getNet]
    while {[$net getFirstOutput] ne "NULL"} {
      set driver [[$net getFirstOutput] getInst]
      if {[string match SDFH* [[$driver getMaster] getName]]} {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
    set previous [expr {[$net getFirstOutput] eq "NULL" ? [[lindex [$net getBTerms] 0] getName] : [$driver getName]}]
    dict set next $previous $inst
  }
  set file [open $::env(CHAINS_OUT) w]
  for {set chain 0} {$chain < 16} {incr chain} {
    set key "scan_in\[$chain\]"
    set position 0
    while {[dict exists $next $key]} {
      set inst [dict get $next $key]
      puts $file [list $chain [incr position] [$inst getName] [clock_branch $inst]]
      set key [$inst getName]
    }
  }
  close $file
}
