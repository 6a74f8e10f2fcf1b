set platform_dir $::env(FLOW_HOME)/platforms/asap7
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
}
set lib_dir $platform_dir/lib/NLDM
set_thread_count $::env(THREADS)

# Hold is repaired to 5 ps rather than to zero. These sessions read the worst ends up to about 2 ps away from
# sign-off, since they pick their own reference registers for the port budgets, and a reroute moves the wires
# around the new cells by a picosecond or two more.
set hold_margin 5.0
if {[info exists ::env(ECO_HOLD_MARGIN)]} {
  set hold_margin $::env(ECO_HOLD_MARGIN)
}

# sessions
# The two modes define their clocks on the same ports, so each one is timed and repaired in a process of its own
# that runs this script with ECO_MODE set. A session that changes the layout leaves the other mode to be checked
# again on the new database, and each mode is repaired at most twice.
if {![info exists ::env(ECO_MODE)]} {
  set script [file normalize [info script]]
  set input $::env(OUT_DIR)/4_route.odb
  set work_dir $::env(OUT_DIR)/eco
  file delete -force $work_dir
  file mkdir $work_dir

  proc run_session {mode database repair} {
    global script work_dir session_count
    set name $work_dir/[incr session_count]_$mode
    array set ::env [list ECO_MODE $mode ECO_INPUT $database ECO_NAME $name ECO_REPAIR $repair \
      ECO_HOLD_MARGIN $::hold_margin]
    if {$mode eq "shift"} {
      set ::env(ECO_LATE_ENDS) $::late_ends
    }
    set status [catch {exec [info nameofexecutable] -exit -no_init -no_splash $script > $name.log 2>@1}]
    if {$mode eq "func"} {
      set ::late_ends $name.late
    }
    foreach variable {ECO_MODE ECO_INPUT ECO_NAME ECO_REPAIR ECO_LATE_ENDS} {
      unset -nocomplain ::env($variable)
    }
    set log [open $name.log]
    set lines [split [read $log] \n]
    close $log
    foreach line $lines {
      if {[string match "eco: *" $line]} {
        puts $line
      }
    }
    if {$status} {
      puts [join [lrange $lines end-20 end] \n]
      error "eco: the $mode session failed, see $name.log"
    }
    set file [open $name.result]
    set result [read $file]
    close $file
    return $result
  }

  set current $input
  set ::env(ECO_PATCHES) {}
  set settled {}
  set repairs {func 0 shift 0}
  set totals {added 0 resized 0 removed 0 rerouted 0 violations 0 overflow 0}
  while {[llength $settled] < 2} {
    set mode [expr {"func" in $settled ? "shift" : "func"}]
    set repair [expr {[dict get $repairs $mode] < 2}]
    set result [run_session $mode $current $repair]
    if {$current eq $input} {
      dict set before $mode [dict get $result before]
    }
    dict set after $mode [dict get $result after]
    if {[dict get $result changed]} {
      dict incr repairs $mode
      foreach key [dict keys $totals] {
        dict incr totals $key [dict get $result $key]
      }
      set current [dict get $result output]
      lappend ::env(ECO_PATCHES) {*}[dict get $result patch]
      set settled [list $mode]
    } else {
      lappend settled $mode
    }
  }
  foreach mode {func shift} {
    if {![dict exists $before $mode]} {
      dict set before $mode [dict get [run_session $mode $input 0] before]
    }
  }

  # figures
  proc row {label key mode} {
    global before after
    puts [format "eco: %-34s %10s %10s" $label [dict get $before $mode $key] [dict get $after $mode $key]]
  }
  puts [format "eco: %-34s %10s %10s" "" before after]
  row "setup WNS at ss, func (ps)" setup_wns func
  row "setup TNS at ss, func (ps)" setup_tns func
  row "hold WNS at ff, func (ps)" hold_wns func
  row "hold TNS at ff, func (ps)" hold_tns func
  row "hold ends under $hold_margin ps at ff, func" hold_under func
  row "hold WNS at ff, shift (ps)" hold_wns shift
  row "hold TNS at ff, shift (ps)" hold_tns shift
  row "hold ends under $hold_margin ps at ff, shift" hold_under shift
  puts "eco: parasitics before [dict get $before func parasitics], after [dict get $after func parasitics]"
  dict with totals {
    puts "eco: $added cells added, $resized resized, $removed removed, $rerouted nets rerouted,\
      $violations router violations, $overflow overflowing gcell edges"
  }

  if {[dict get $repairs func] + [dict get $repairs shift] == 0} {
    puts "eco: nothing to repair, so the routed database is written unchanged"
  }
  file copy -force $current $::env(OUT_DIR)/4_eco.odb
  puts "eco: wrote $::env(OUT_DIR)/4_eco.odb"
  exit
}

# corners
# Shift is timed at the fast corner alone, as sign-off times it. With the slow corner loaded too, the reference
# register for the port budgets is chosen to suit both, which read the worst shift end 2 ps lower.
set mode $::env(ECO_MODE)
set name $::env(ECO_NAME)
set corners [expr {$mode eq "func" ? {ss ff} : {ff}}]
define_corners {*}$corners
foreach corner $corners {
  set tag [string toupper $corner]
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

read_db $::env(ECO_INPUT)
set ::clock_tree_built 1
read_sdc [expr {$mode eq "func" ? $::env(SDC_FUNC) : $::env(SDC_SHIFT)}]
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# parasitics
# Sign-off's extraction, where it is given, times every net that no session has routed again. The nets that a
# session routes are extracted here and patch it in later sessions too. Each file is read once for each corner.
proc read_parasitics {file} {
  global corners
  foreach corner $corners {
    read_spef -corner $corner $file
  }
}

set spef_dir [expr {[info exists ::env(ECO_SPEF_DIR)] ? $::env(ECO_SPEF_DIR) : ""}]
set signoff_spef [expr {$spef_dir ne "" && [file exists $spef_dir/SS.spef] && [file exists $spef_dir/FF.spef]}]
set patches [expr {[info exists ::env(ECO_PATCHES)] ? $::env(ECO_PATCHES) : ""}]
if {$signoff_spef} {
  set parasitics "sign-off's"
  if {[llength $patches]} {
    # Sign-off's file still holds the nets that were routed again, with pins that they have lost, until the
    # patches replace them.
    suppress_message STA 1647
    suppress_message STA 1654
    set parasitics "sign-off's, patched"
  }
  foreach corner $corners {
    read_spef -corner $corner $spef_dir/[string toupper $corner].spef
  }
  unsuppress_message STA 1647
  unsuppress_message STA 1654
  foreach patch $patches {
    read_parasitics $patch
  }

  # A file made from another routing leaves some nets partly annotated, and is then set aside.
  with_output_to_variable annotation {report_parasitic_annotation}
  regexp {Found (\d+) partially} $annotation - partial
  if {$partial > 0} {
    puts "eco: $mode, sign-off's parasitics miss pins of $partial nets, so they are extracted here instead"
    set signoff_spef 0
  }
}
if {!$signoff_spef} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $name.spef
  read_parasitics $name.spef
  set parasitics extracted
}

# figures
proc ends_below {corner side limit} {
  find_timing_paths -path_delay $side -scenes $corner -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $limit
}

proc slack_figures {} {
  global mode hold_margin parasitics
  set figures [dict create parasitics $parasitics setup_wns - setup_tns -]
  set checks [expr {$mode eq "func" ? {setup ss max hold ff min} : {hold ff min}}]
  foreach {check corner side} $checks {
    set worst [get_property [lindex [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack] 0] slack]
    set total [tcl::mathop::+ 0.0 {*}[lmap end [ends_below $corner $side 0] {get_property $end slack}]]
    dict set figures ${check}_wns [format %.1f $worst]
    dict set figures ${check}_tns [format %.1f $total]
  }
  dict set figures hold_under [llength [ends_below ff min $hold_margin]]
  return $figures
}

proc report_figures {when figures} {
  global mode hold_margin
  dict with figures {
    if {$mode eq "func"} {
      puts "eco: $mode $when, setup at ss WNS $setup_wns ps TNS $setup_tns ps"
    }
    puts "eco: $mode $when, hold at ff WNS $hold_wns ps TNS $hold_tns ps, $hold_under ends under $hold_margin ps\
      ($parasitics parasitics)"
  }
}

# The shift sessions time a 10 ns clock and cannot see the functional setup slack of the pins where they put
# delay cells, so every func session writes the ends under 100 ps of setup at ss for the next shift session.
set late_limit 100.0
proc write_result {result} {
  global name mode late_limit
  set file [open $name.result w]
  puts $file $result
  close $file
  if {$mode eq "func"} {
    set file [open $name.late w]
    foreach end [find_timing_paths -path_delay max -scenes ss -group_path_count 1000000 -endpoint_path_count 1 \
                   -slack_max $late_limit] {
      puts $file [list [get_full_name [get_property $end endpoint]] [get_property $end slack]]
    }
    close $file
  }
}

set before [slack_figures]
report_figures before $before
set repair_setup [expr {$mode eq "func" && [dict get $before setup_wns] < 0}]
set repair_hold [expr {[dict get $before hold_under] > 0}]

# nets that case analysis holds constant
# scan_en is constant in both modes, so no timed session sees the slew or load on its buffer tree, which sign-off
# checks all the same. In run s40 a weak rebuffer there gave 388 ps against 320. The func session counts those pins
# with the case analysis lifted and repairs them with the rest.
proc electrical_violations {} {
  unset_case_analysis [get_ports scan_en]
  with_output_to_variable report {report_check_types -max_slew -max_capacitance -violators}
  set_case_analysis 0 [get_ports scan_en]
  return [regexp -all {VIOLATED} $report]
}
set repair_electrical 0
if {$mode eq "func"} {
  set repair_electrical [electrical_violations]
  puts "eco: $mode before, $repair_electrical pins over their slew or capacitance limit with scan_en free"
}

if {!$::env(ECO_REPAIR) || !($repair_setup || $repair_hold || $repair_electrical)} {
  puts "eco: $mode, nothing repaired"
  write_result [dict create changed 0 before $before after $before]
  exit
}

# layout before the edits
proc cell_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}

proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set members [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
    dict set pins [$net getName] [lsort [concat $members [lmap bterm [$net getBTerms] {$bterm getName}]]]
  }
  return $pins
}

set cells_before [cell_state]
set pins_before [net_pins]

# routing as in the route stage
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M4 0.05
set_global_routing_layer_adjustment M5 0.10
set_global_routing_layer_adjustment M6 0.00
set_global_routing_layer_adjustment M7 0.10
global_route -start_incremental

# timing repair
if {$repair_setup} {
  repair_timing -setup
}
# Shift ends get delay cells on their own pins alone. The repair also pads ends that already meet the margin, and in
# shift mode it does so on stems that functional paths share, whose setup this session cannot see.
if {$repair_hold && $mode eq "func"} {
  repair_timing -hold -hold_margin $hold_margin
}
if {$repair_electrical} {
  unset_case_analysis [get_ports scan_en]
  repair_design
  set_case_analysis 0 [get_ports scan_en]
  puts "eco: $mode, [electrical_violations] pins over their slew or capacitance limit after the repair"
}

# ends that hold repair leaves
# Each gets a delay cell right before its pin, up to three in a row, as long as the pin keeps 50 ps of setup slack
# for the cell's delay: at the session's slowest corner in func mode, and in func mode at ss for a shift end.
set delay_cell HB1xp67_ASAP7_75t_R
set setup_corner [lindex $corners 0]
set func_late {}
if {$mode eq "shift"} {
  set file [open $::env(ECO_LATE_ENDS)]
  foreach line [split [string trim [read $file]] \n] {
    dict set func_late {*}$line
  }
  close $file
}
set delay_index 0
set skipped {}
for {set pass 0} {$pass < 3} {incr pass} {
  set ends [ends_below ff min $hold_margin]
  if {![llength $ends]} {
    break
  }
  foreach end $ends {
    set pin [get_property $end endpoint]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getInst] eq "NULL"} {
      dict set skipped [get_full_name $pin] port
      continue
    }
    if {$mode eq "shift"} {
      set pin_name [get_full_name $pin]
      set late_slack [expr {[dict exists $func_late $pin_name] ? [dict get $func_late $pin_name] : $late_limit}]
    } else {
      set late [lindex [find_timing_paths -to $pin -path_delay max -scenes $setup_corner] 0]
      set late_slack [expr {$late eq "" ? $late_limit : [get_property $late slack]}]
    }
    if {$late_slack < 50.0} {
      dict set skipped [get_full_name $pin] setup
      continue
    }
    lassign [$iterm getAvgXY] - x y
    set buffer_name eco_${mode}_hold_[incr delay_index]
    insert_buffer -load_pins [list $pin] -buffer_cell $delay_cell \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name $buffer_name -net_name $buffer_name
  }
}
puts "eco: $mode, $delay_index delay cells inserted at end pins"
dict for {pin reason} $skipped {
  puts "eco: $mode, $pin left without a delay cell ($reason)"
}

# legal places for new and resized cells
# The cells that the repair left as they were are locked, so that the legalizer moves nothing else.
set cells_repaired [cell_state]
set locked {}
foreach inst [$block getInsts] {
  set inst_name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $inst_name]
      && [dict get $cells_before $inst_name] eq [dict get $cells_repaired $inst_name]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# nets to route again
set cells_after [cell_state]
set added 0
set resized 0
set removed 0
foreach inst_name [dict keys $cells_before] {
  if {![dict exists $cells_after $inst_name]} {
    incr removed
  }
}
set changed_cells {}
dict for {inst_name state} $cells_after {
  if {![dict exists $cells_before $inst_name]} {
    incr added
    lappend changed_cells $inst_name
  } elseif {[dict get $cells_before $inst_name] ne $state} {
    if {[lindex [dict get $cells_before $inst_name] 0] ne [lindex $state 0]} {
      incr resized
    }
    lappend changed_cells $inst_name
  }
}
set touched {}
foreach inst_name $changed_cells {
  foreach iterm [[$block findInst $inst_name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
dict for {net_name pins} [net_pins] {
  if {![dict exists $pins_before $net_name] || [dict get $pins_before $net_name] ne $pins} {
    dict set touched $net_name 1
  }
}
foreach net_name [dict keys $touched] {
  set wire [[$block findNet $net_name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $mode, $added cells added, $resized resized, $removed removed, [llength $changed_cells] placed anew,\
  [dict size $touched] nets to route again"

# vias off the macro pins
# As in the route stage, a V4 cut blockage along each macro's pin column keeps vias off the pins, which stand
# within the wide-metal spacing of the macro's M4 supply bars.
set via_layer [[ord::get_db_tech] findLayer V4]
set inward [expr {round(0.020 * $dbu)}]
set outward [expr {round(0.100 * $dbu)}]
set pin_blockages {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set boxes {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      lappend boxes [$iterm getBBox]
    }
  }
  set pins_west [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set pins_east [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set outline [$inst getBBox]
  if {$pins_west - [$outline xMin] < [$outline xMax] - $pins_east} {
    set west [expr {$pins_west - $outward}]
    set east [expr {$pins_east + $inward}]
  } else {
    set west [expr {$pins_west - $inward}]
    set east [expr {$pins_east + $outward}]
  }
  set south [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] - $outward}]
  set north [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]] + $outward}]
  lappend pin_blockages [odb::dbObstruction_create $block $via_layer $west $south $east $north]
}

# global route
proc count_violations {report_file} {
  set count 0
  if {[file exists $report_file]} {
    set report [open $report_file]
    set count [regexp -all -line {^violation type:} [read $report]]
    close $report
  }
  return $count
}

global_route -end_incremental -congestion_report_file $name.congestion.rpt
set overflow [count_violations $name.congestion.rpt]
puts "eco: $mode, $overflow gcell edges overflow"
if {$overflow > 0} {
  error "eco: global routing overflows on $overflow gcell edges"
}

# detailed route
file delete $name.drc.rpt
detailed_route -output_drc $name.drc.rpt -verbose 1
foreach blockage $pin_blockages {
  odb::dbObstruction_destroy $blockage
}
set violations [count_violations $name.drc.rpt]
puts "eco: $mode, $violations violations left after detailed routing"
puts "eco: $mode, [check_antennas -report_file $name.antenna.rpt] antenna violations"
if {$violations > 0} {
  error "eco: detailed routing leaves $violations violations ($name.drc.rpt)"
}

# figures on the new wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
if {$signoff_spef} {
  write_spef -nets [dict keys $touched] $name.patch.spef
  read_parasitics $name.patch.spef
  set parasitics "sign-off's, patched"
} else {
  write_spef $name.spef
  read_parasitics $name.spef
}
set after [slack_figures]
report_figures after $after
foreach end [ends_below ff min $hold_margin] {
  puts [format "eco: %s, left under the margin: %s %.1f ps" $mode [get_full_name [get_property $end endpoint]] \
    [get_property $end slack]]
}

write_db $name.odb
write_result [dict create changed 1 before $before after $after output $name.odb added $added resized $resized \
  removed $removed rerouted [dict size $touched] violations $violations overflow $overflow \
  patch [expr {$signoff_spef ? "$name.patch.spef" : ""}]]
