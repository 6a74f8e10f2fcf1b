# hold on side branches
# An end that is close to failing setup can also be short of hold through a side branch that joins its late path
# at some gate, such as a transmit input bit joining the uplink decode. Hold repair would put its delay after that
# gate, on the late path. Here the delay goes on the side branch at the gate's input instead, one cell a pass, for
# every end under branch_margin at FF whose setup slack at SS is under branch_setup_limit. A branch is left to hold
# repair only where the delay would make it later than the end's late path. The calling stage sets hold_margin,
# branch_margin, branch_stage and branch_parasitics (the estimate_parasitics option of its stage).
set branch_setup_limit 100.0
set branch_cell HB1xp67_ASAP7_75t_R
set late_ends {}
foreach end [find_timing_paths -path_delay max -scenes ss -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $branch_setup_limit] {
  dict set late_ends [get_full_name [get_property $end endpoint]] 1
}

# The fabric registers behind the core-to-fabric crossings count as late ends too, whatever their slack. Their
# D pins also take the short paths of the AXI inputs, and a hold cell at such a pin delays the crossing.
foreach end [find_timing_paths -path_delay max -scenes ss -from [get_clocks clk_core] -to [get_clocks clk_fabric] \
    -group_path_count 1000000 -endpoint_path_count 1] {
  dict set late_ends [get_full_name [get_property $end endpoint]] 1
}

set short_ends [find_timing_paths -path_delay min -scenes ff -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max $branch_margin]
puts "hold branches: [dict size $late_ends] ends under $branch_setup_limit ps of setup at ss,\
  [llength $short_ends] under $branch_margin ps of hold at ff"

# shared stems
# Where the late paths of several such ends run through one net, as behind the uplink decode, hold repair can put
# one cell there for all of them and delay every late path at once. An end that is not late itself but hangs on
# such a net (the decode's own valid register) takes its delay at its own pin in the passes below. Ends up to 15 ps
# over branch_margin count, because the repair was seen to pad ends that far over its margin.
set window_margin [expr {$branch_margin + 15.0}]
proc late_nets {end_pin} {
  set nets {}
  foreach point [get_property [lindex [find_timing_paths -to $end_pin -path_delay max -scenes ss] 0] points] {
    set pin [get_property $point pin]
    if {[$pin is_driver]} {
      lappend nets [get_full_name [get_nets -of_objects $pin]]
    }
  }
  return $nets
}
set stem_ends {}
foreach short [find_timing_paths -path_delay min -scenes ff -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $window_margin] {
  set end_pin [get_property $short endpoint]
  if {[dict exists $late_ends [get_full_name $end_pin]]} {
    foreach net [late_nets $end_pin] {
      dict lappend stem_ends $net [get_full_name $end_pin]
    }
  }
}
set branch_stems {}
dict for {net ends} $stem_ends {
  if {[llength [lsort -unique $ends]] > 1} {
    lappend branch_stems $net
  }
}

set branch_cells 0
set branch_pins {}
set branch_skipped {}
for {set pass 0} {$pass < 6} {incr pass} {
  set inserted 0
  foreach short [find_timing_paths -path_delay min -scenes ff -group_path_count 1000000 -endpoint_path_count 1 \
      -slack_max $branch_margin] {
    set end_pin [get_property $short endpoint]
    if {![dict exists $late_ends [get_full_name $end_pin]]} {
      if {[get_property $short slack] >= $hold_margin ||
          [get_full_name [get_nets -of_objects $end_pin]] ni $branch_stems} {
        continue
      }
      set branch $end_pin
    } else {
      set late [lindex [find_timing_paths -to $end_pin -path_delay max -scenes ss] 0]
      set late_pins [lmap point [get_property $late points] {get_full_name [get_property $point pin]}]
      set branch ""
      foreach point [lreverse [get_property $short points]] {
        set pin [get_property $point pin]
        if {[get_full_name $pin] ni $late_pins} {
          set branch $pin
          break
        }
      }
      if {$branch eq "" || [$branch is_top_level_port] || ![$branch is_load]} {
        dict set branch_skipped [get_full_name $end_pin] "no side branch"
        continue
      }
      set through [lindex [find_timing_paths -through $branch -path_delay max -scenes ss] 0]
      if {$through ne "" && [get_property $through slack] < [get_property $late slack] + 25.0} {
        dict set branch_skipped [get_full_name $end_pin] "[get_full_name $branch] is late too"
        continue
      }
    }
    lassign [[sta::sta_to_db_pin $branch] getAvgXY] - x y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set name hold_branch_${branch_stage}_[incr branch_cells]
    insert_buffer -load_pins [list $branch] -buffer_cell $branch_cell \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name $name -net_name $name
    dict set branch_pins [get_full_name $branch] [get_full_name $end_pin]
    incr inserted
  }
  if {!$inserted} {
    break
  }
  estimate_parasitics $branch_parasitics
}
puts "hold branches: $branch_cells delay cells on [dict size $branch_pins] side branches"
dict for {pin end} $branch_pins {
  puts "hold branches: $pin, for $end"
}
dict for {end reason} $branch_skipped {
  puts "hold branches: $end left to hold repair, $reason"
}

# late paths kept from hold repair
# The repair also pads ends that meet its margin, and on a late end it does so on the late path. The stems, and
# every net on the late path of a late end that now meets the margin, are kept from the repair that follows, so
# that its cells go on branches or at ends that miss. The calling stage releases them after the repair.
set kept_nets $branch_stems
foreach short [find_timing_paths -path_delay min -scenes ff -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $window_margin] {
  set end_pin [get_property $short endpoint]
  if {[dict exists $late_ends [get_full_name $end_pin]] && [get_property $short slack] >= $hold_margin} {
    lappend kept_nets {*}[late_nets $end_pin]
  }
}
set branch_stems [lsort -unique $kept_nets]
foreach net $branch_stems {
  set_dont_touch [get_nets $net]
}
puts "hold branches: [llength $branch_stems] nets on late paths kept from hold repair"
