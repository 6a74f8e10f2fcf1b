set platform_dir $::env(FLOW_HOME)/platforms/asap7
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
}
set lib_dir $platform_dir/lib/NLDM
set_thread_count $::env(THREADS)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir/reports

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

# the released layout
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
read_spef -corner ss $::env(ECO_START_SPEF)
read_spef -corner ff $::env(ECO_START_SPEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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

# Fillers occupy every free site of the released layout. They are taken out here and placed again by the final
# stage, which gives back the same fillers wherever the rows did not change.
remove_fillers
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

# registers by their RTL names
# Synthesis keeps each register's name with a suffix for its kind, and the scan flops have QN only, so every
# register below is read inverted.
set registers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE" || ![regexp {^(.*)\$_[A-Z0-9_]+_$} [$inst getName] - name]} {
    continue
  }
  dict set registers [string map {\\ {}} $name] $inst
}

proc register {name} {
  global registers
  if {![dict exists $registers $name]} {
    error "eco: no register $name in the released layout"
  }
  return [dict get $registers $name]
}

proc inverted_output {name} {
  set net [[[register $name] findITerm QN] getNet]
  if {$net eq "NULL"} {
    error "eco: register $name drives no net"
  }
  return $net
}

# new cells
# Each output net takes the cell's name with its pin, since a netlist cannot give a cell and a net one name.
proc add_cell {name master inputs} {
  global block
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
  }
  set output [odb::dbNet_create $block ${name}_y]
  [$inst findITerm Y] connect $output
  return $output
}

# The D pin of a register leaves its present logic for an OR of that logic and a new term.
proc add_set_term {register_name cell_name term} {
  set d_pin [[register $register_name] findITerm D]
  set present [$d_pin getNet]
  $d_pin disconnect
  set next [add_cell $cell_name OR2x2_ASAP7_75t_R [list A $present B $term]]
  $d_pin connect $next
}

set reset [inverted_output u_rst_core_sync.stage2]
set no_drop [inverted_output u_sequencer.evt_drop]

# DROPPED: the released sticky[3] holds its value until a write-1-to-clear, and a drop now sets it as well
set drop_set [add_cell eco1_drop_set NOR2x1_ASAP7_75t_R [list A $reset B $no_drop]]
add_set_term u_core_regs.sticky\[3\] eco1_sticky_next $drop_set

# read data: a STATUS read that the core takes in the cycle of a drop returns bit 11 set, since STATUS shows the
# events of the cycle in which it is read
set not_address {}
for {set bit 0} {$bit < 10} {incr bit} {
  lappend not_address [inverted_output u_axi_regs.req_addr\[$bit\]]
}
set address_high [add_cell eco1_address_high AND5x1_ASAP7_75t_R \
  [list A [lindex $not_address 9] B [lindex $not_address 8] C [lindex $not_address 7] \
     D [lindex $not_address 6] E [lindex $not_address 5]]]
set address_low_read [add_cell eco1_address_low_read AND5x1_ASAP7_75t_R \
  [list A [lindex $not_address 4] B [lindex $not_address 3] C [lindex $not_address 1] \
     D [lindex $not_address 0] E [inverted_output u_axi_regs.req_write]]]
# The toggle comparison is an LVT XOR. A session with the slow and the fast libraries loaded together finds no
# fast-corner arc to match the A pin of the RVT XOR cells, and leaves that pin untimed at FF.
set request [add_cell eco1_request XOR2x2_ASAP7_75t_L \
  [list A [inverted_output u_axi_regs.req_toggle] B [inverted_output u_core_regs.seen_toggle]]]
# cap_rd_req stands about 80 um east of the other request registers. A buffer beside it drives the long wire, so
# that the released flop and its own paths take one more pin rather than the wire.
set capture_read [add_cell eco1_capture_read BUFx2_ASAP7_75t_R [list A [inverted_output u_core_regs.cap_rd_req]]]
set take [add_cell eco1_take AND4x1_ASAP7_75t_R \
  [list A [inverted_output u_core_regs.swap_req] B [inverted_output u_core_regs.host_wr_req] C $capture_read \
     D $request]]
set status_drop [add_cell eco1_status_drop NOR3x1_ASAP7_75t_R \
  [list A [lindex $not_address 2] B $no_drop C $reset]]
set read_drop [add_cell eco1_read_drop AND4x1_ASAP7_75t_R \
  [list A $address_high B $address_low_read C $take D $status_drop]]
add_set_term u_core_regs.ack_rdata\[11\] eco1_read_data_next $read_drop

global_connect

# places
# Each new cell starts at the middle of the placed cells that it connects to, in the order in which they were
# added, and is legalized into the nearest free sites with every released cell locked.
set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]]} {
    lappend new_cells $inst
  }
}
foreach inst $new_cells {
  set x_sum 0
  set y_sum 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      if {[[$other getInst] getPlacementStatus] ne "NONE"} {
        lassign [[$other getInst] getLocation] x y
        incr x_sum $x
        incr y_sum $y
        incr count
      }
    }
  }
  $inst setLocation [expr {$x_sum / $count}] [expr {$y_sum / $count}]
  $inst setPlacementStatus PLACED
}

set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  puts [format "eco: %-22s %-20s at %7.3f %7.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# slew and load
# The new nets are short, and repair_design buffers any that breaks a limit, as the route stage did.
repair_design

# changes
set cells_after [cell_state]
set moved {}
dict for {inst_name state} $cells_before {
  if {![dict exists $cells_after $inst_name] || [dict get $cells_after $inst_name] ne $state} {
    lappend moved $inst_name
  }
}
if {[llength $moved]} {
  error "eco: released cells were moved, resized or removed: [lrange $moved 0 9]"
}
set touched {}
dict for {net_name pins} [net_pins] {
  if {![dict exists $pins_before $net_name] || [dict get $pins_before $net_name] ne $pins} {
    lappend touched $net_name
  }
}
foreach net_name $touched {
  set wire [[$block findNet $net_name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [expr {[dict size $cells_after] - [dict size $cells_before]}] cells added, [llength $touched] nets to route"
set touched_file [open $out_dir/reports/eco_nets.txt w]
puts $touched_file [join [lsort $touched] \n]
close $touched_file

# vias off the macro pins, as in the route stage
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

# routes
proc count_violations {report_file} {
  set count 0
  if {[file exists $report_file]} {
    set report [open $report_file]
    set count [regexp -all -line {^violation type:} [read $report]]
    close $report
  }
  return $count
}

file delete $out_dir/reports/eco_congestion.rpt $out_dir/reports/eco_route_drc.rpt
global_route -end_incremental -congestion_report_file $out_dir/reports/eco_congestion.rpt
set overflow [count_violations $out_dir/reports/eco_congestion.rpt]
puts "eco: $overflow gcell edges overflow"
if {$overflow > 0} {
  error "eco: global routing overflows on $overflow gcell edges"
}

detailed_route -output_drc $out_dir/reports/eco_route_drc.rpt -verbose 1
foreach blockage $pin_blockages {
  odb::dbObstruction_destroy $blockage
}
set violations [count_violations $out_dir/reports/eco_route_drc.rpt]
puts "eco: $violations violations left after detailed routing"
if {$violations > 0} {
  error "eco: detailed routing leaves $violations violations"
}

write_db $out_dir/4_route.odb
