set platform_dir $::env(FLOW_HOME)/platforms/asap7
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
}
set lib_dir $platform_dir/lib/NLDM
set_thread_count $::env(THREADS)
set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir

# corners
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

# release 2.2's final layout
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc cell_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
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
global_route -start_incremental

proc centre {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "eco: net [$net getName] has no driving cell"
}

# registers by their RTL names
# Synthesis keeps each register's name with a suffix for its kind. The scan flops have QN only, so each register's
# output net below carries its inverse.
set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^(.*)\$_[A-Z0-9_]+_$} [$inst getName] - name]} {
    dict set registers [string map {\\ {}} $name] $inst
  }
}

proc inverted_output {name} {
  global registers
  if {![dict exists $registers $name]} {
    error "eco: no register $name in the released layout"
  }
  set net [[[dict get $registers $name] findITerm QN] getNet]
  if {$net eq "NULL"} {
    error "eco: register $name drives no net"
  }
  return $net
}

# A released net by the synthesized cell that drives it, which must be of the expected kind.
proc released_output {cell_name kind} {
  set inst [[ord::get_db_block] findInst $cell_name]
  if {$inst eq "NULL" || ![string match $kind* [[$inst getMaster] getName]]} {
    error "eco: no $kind cell $cell_name in the released layout"
  }
  return [[$inst findITerm Y] getNet]
}

# The released input pin of a synthesized cell that a new term takes over.
proc released_pin {cell_name kind pin} {
  set inst [[ord::get_db_block] findInst $cell_name]
  if {$inst eq "NULL" || ![string match $kind* [[$inst getMaster] getName]]} {
    error "eco: no $kind cell $cell_name in the released layout"
  }
  return [$inst findITerm $pin]
}

# core reset
# The synchronizer's QN is the active-high reset. Its tree of buffers and inverters gives both polarities, and each
# part taps the net of the wanted polarity whose driver stands nearest to it.
set reset_nets {}
set pending [list [list [inverted_output u_rst_core_sync.stage2] 1]]
while {[llength $pending]} {
  set pending [lassign $pending entry]
  lassign $entry net high
  lappend reset_nets $entry
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || [$inst isBlock]} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      lappend pending [list [[$inst findITerm Y] getNet] $high]
    } elseif {[regexp {^INV} $master]} {
      lappend pending [list [[$inst findITerm Y] getNet] [expr {!$high}]]
    }
  }
}

proc reset_net {high x y} {
  global reset_nets
  set best ""
  set best_distance 1e9
  foreach entry $reset_nets {
    lassign $entry net polarity
    if {$polarity != $high} {
      continue
    }
    lassign [centre [driver $net]] dx dy
    set distance [expr {hypot($dx - $x, $dy - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# spares
# Each spare flop is counted by the clock that its tree starts from: a regional gate or a clock port.
proc clock_root {net} {
  while 1 {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set inst [driver $net]
    if {[regexp {^u_cg_(\w+)\.u_icg$} [$inst getName] - region]} {
      return $region
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return "leaf"
    }
    set net [[$inst findITerm A] getNet]
  }
}

set free_spares {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_\d+_([a-z0-9]+?)(_\d)?$} [$inst getName] - kind] || $kind eq "tie"} {
    continue
  }
  if {$kind eq "dff"} {
    set kind "dff_[clock_root [[$inst findITerm CLK] getNet]]"
  }
  dict lappend free_spares $kind $inst
}

# The nearest free spare of a kind to a point.
proc take_spare {kind x y} {
  global free_spares
  set best ""
  set best_distance 1e9
  foreach inst [dict get $free_spares $kind] {
    lassign [centre $inst] sx sy
    set distance [expr {hypot($sx - $x, $sy - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no free spare of kind $kind"
  }
  dict set free_spares $kind [lsearch -all -inline -not -exact [dict get $free_spares $kind] $best]
  return $best
}

# Moves a pin to another net. The spares and their tie nets are don't-touch, which holds for this change too.
proc move_pin {iterm net} {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set old_kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_kept
  }
  $iterm connect $net
  $inst setDoNotTouch $kept
}

# Connects a spare's inputs to the given nets, in place of its tie net, and its output to a new net named after the
# function. The spare is the free one nearest to the middle of the cells that drive its inputs.
set used {}
proc spare_gate {function kind inputs} {
  global block used
  set xs 0.0
  set ys 0.0
  foreach {pin net} $inputs {
    lassign [centre [driver $net]] x y
    set xs [expr {$xs + $x}]
    set ys [expr {$ys + $y}]
  }
  set count [expr {[llength $inputs] / 2}]
  set inst [take_spare $kind [expr {$xs / $count}] [expr {$ys / $count}]]
  foreach {pin net} $inputs {
    move_pin [$inst findITerm $pin] $net
  }
  set output [odb::dbNet_create $block eco2_$function]
  move_pin [$inst findITerm Y] $output
  lappend used [list $function $inst]
  return $output
}

# A spare flop of the given clock beside a point, with its QN on a new net. Its D stays on the tie net until
# its next state is made.
proc spare_flop {function clock x y} {
  global block used
  set inst [take_spare dff_$clock $x $y]
  set output [odb::dbNet_create $block eco2_${function}_n]
  move_pin [$inst findITerm QN] $output
  lappend used [list $function $inst]
  return [list $inst $output]
}


# actuator: the event register
# The selects of the saturation multiplexers are the clip conditions: the AO32 over rounded bits 21:15 is high
# unless the value is above 32767, and the OA33 is high where it is below -32768.
set no_high_i [released_output _052022_ AO32]
set low_i [released_output _052024_ OA33]
set no_high_q [released_output _052042_ AO32]
set low_q [released_output _052044_ OA33]
if {[[released_pin _052018_ INV A] getNet] ne [inverted_output u_actuator.valid\[9\]]} {
  error "eco: _052018_ is not the inverter after u_actuator.valid\[9\]"
}
set valid_9_high [released_output _052018_ INV]
lassign [centre [driver $low_i]] actuator_x actuator_y
set actuator_reset_low [reset_net 0 $actuator_x $actuator_y]

set no_low [spare_gate no_low nor2 [list A $low_i B $low_q]]
set clip [spare_gate clip nand3 [list A $no_high_i B $no_high_q C $no_low]]
set no_event [spare_gate no_event nand3 [list A $clip B $valid_9_high C $actuator_reset_low]]
set event_next [spare_gate event_next inv [list A $no_event]]
lassign [centre [driver $clip]] clip_x clip_y
lassign [spare_flop event act $clip_x $clip_y] event_flop event_low
move_pin [$event_flop findITerm D] $event_next

# control group: sticky[6], irq_enable[6], read data and interrupt
set status_write_low [released_output _049595_ OR2]
set irq_enable_write_low [released_output _051163_ OR3]
set status_decode_low [released_output _049594_ OR2]
set irq_enable_decode [released_output _049603_ AND2]
set read_value_pin [released_pin _050816_ AO32 A3]
set interrupt_pin [released_pin _082661_ AO21 A2]
set read_value [$read_value_pin getNet]
set interrupt_terms [$interrupt_pin getNet]
set strobe_low [inverted_output u_core_regs.request_wstrb\[1\]]
set data_low [inverted_output u_core_regs.request_wdata\[14\]]
lassign [centre [dict get $registers u_core_regs.sticky\[5\]]] control_x control_y
set control_reset [reset_net 1 $control_x $control_y]

# Both bits hold through their own output, so the flops are taken first.
lassign [spare_flop sticky clk_core $control_x $control_y] sticky_flop sticky_low
lassign [spare_flop irq_enable clk_core $control_x $control_y] enable_flop enable_low

set clear [spare_gate clear nor3 [list A $status_write_low B $strobe_low C $data_low]]
set hold [spare_gate hold nor2 [list A $sticky_low B $clear]]
set hold_low [spare_gate hold_n inv [list A $hold]]
set sticky_next [spare_gate sticky_next aoi21 [list A1 $hold_low A2 $event_low B $control_reset]]

set load [spare_gate load nor2 [list A $irq_enable_write_low B $strobe_low]]
set data [spare_gate data inv [list A $data_low]]
set load_low [spare_gate load_n inv [list A $load]]
set enable_kept [spare_gate enable_kept nor2 [list A $enable_low B $control_reset]]
set enable_next [spare_gate enable_next ao22 [list A1 $load A2 $data B1 $load_low B2 $enable_kept]]

move_pin [$sticky_flop findITerm D] $sticky_next
move_pin [$enable_flop findITerm D] $enable_next

set status_bit [spare_gate status_bit nand2 [list A $sticky_low B $event_low]]
set status_decode [spare_gate status_decode inv [list A $status_decode_low]]
set enable_bit [spare_gate enable_bit inv [list A $enable_low]]
set read_term_low [spare_gate read_term_n aoi22 [list A1 $status_decode A2 $status_bit B1 $irq_enable_decode \
  B2 $enable_bit]]
set read_value_low [spare_gate read_value_n inv [list A $read_value]]
move_pin $read_value_pin [spare_gate read_value nand2 [list A $read_term_low B $read_value_low]]

set interrupt_bit [spare_gate interrupt_bit nor2 [list A $sticky_low B $enable_low]]
set interrupt_terms_low [spare_gate interrupt_terms_n inv [list A $interrupt_terms]]
move_pin $interrupt_pin [spare_gate interrupt_terms nor2 [list A $interrupt_terms_low B $interrupt_bit]]

foreach entry $used {
  lassign $entry function inst
  lassign [centre $inst] x y
  puts [format "eco: %-18s %-16s %-24s at %7.2f %7.2f" $function [$inst getName] [[$inst getMaster] getName] $x $y]
}

# nothing but connections may change
set cells_after [cell_state]
set changed {}
dict for {name state} $cells_before {
  if {![dict exists $cells_after $name] || [dict get $cells_after $name] ne $state} {
    lappend changed $name
  }
}
if {[llength $changed] || [dict size $cells_after] != [dict size $cells_before]} {
  error "eco: cells were added, moved, resized or removed: [lrange $changed 0 9]"
}

# The wires of every net whose pins changed are taken out, and the router connects those nets again.
set touched {}
dict for {name pins} [net_pins] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    lappend touched $name
  }
}
foreach name $touched {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set touched_file [open $report_dir/eco2_nets.txt w]
puts $touched_file [join [lsort $touched] \n]
close $touched_file
puts "eco: [llength $used] spares connected, [llength $touched] nets to route"

# routes
source [file dirname [info script]]/../flow/route_rules.tcl

proc count_entries {report_file} {
  set count 0
  if {[file exists $report_file]} {
    set report [open $report_file]
    set count [regexp -all -line {^violation type:} [read $report]]
    close $report
  }
  return $count
}

file delete $report_dir/eco2_congestion.rpt $report_dir/eco2_route_drc.rpt
global_route -end_incremental -congestion_report_file $report_dir/eco2_congestion.rpt
set overflow [count_entries $report_dir/eco2_congestion.rpt]
puts "eco: $overflow gcell edges overflow"
if {$overflow > 0} {
  error "eco: global routing overflows on $overflow gcell edges"
}
detailed_route -output_drc $report_dir/eco2_route_drc.rpt -verbose 1
foreach blockage $pin_blockages {
  odb::dbObstruction_destroy $blockage
}
set violations [count_entries $report_dir/eco2_route_drc.rpt]
puts "eco: $violations violations left after detailed routing"
if {$violations > 0} {
  error "eco: detailed routing leaves $violations violations"
}
check_antennas
set cells_routed [cell_state]
dict for {name state} $cells_before {
  if {[dict get $cells_routed $name] ne $state} {
    error "eco: the router moved $name"
  }
}

write_db $out_dir/5_final.odb
write_def $out_dir/5_final.def

# netlists, as the final stage writes them
set physical_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(FILLER|FILLERxp5|TAPCELL)_ASAP7} [$master getName]]} {
      lappend physical_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_masters $out_dir/5_final.v
write_verilog -include_pwr_gnd $out_dir/5_final_pg.v

# parasitics and the ECO's paths
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/5_final.spef
read_spef -corner ss $out_dir/5_final.spef
read_spef -corner ff $out_dir/5_final.spef
foreach {corner side} {ss max ff min} {
  set worst [get_property [lindex [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack] 0] slack]
  puts [format "eco: %s at %s, worst slack %.1f ps" [expr {$side eq "max" ? "setup" : "hold"}] $corner $worst]
}
# the ECO's paths: into the three new registers and the two released ones whose next state takes a new term
set ends {}
foreach entry $used {
  set inst [lindex $entry 1]
  if {[string match *_dff [$inst getName]]} {
    lappend ends [sta::db_to_sta_pin [$inst findITerm D]]
  }
}
foreach name {u_core_regs.ack_rdata[14] u_core_regs.core_irq} {
  lappend ends [sta::db_to_sta_pin [[dict get $registers $name] findITerm D]]
}
foreach {corner side} {ss max ff min} {
  report_checks -path_delay $side -scenes $corner -to $ends -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} > $report_dir/eco2_${side}_$corner.rpt
  foreach path [find_timing_paths -path_delay $side -scenes $corner -to $ends -group_path_count 5 -endpoint_path_count 1] {
    puts [format "eco: %s at %s, %s slack %.1f ps" [expr {$side eq "max" ? "setup" : "hold"}] $corner \
      [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
}
