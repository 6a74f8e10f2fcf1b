set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_x_max [expr {[$core xMax] / double($dbu)}]
set core_y_max [expr {[$core yMax] / double($dbu)}]

# cluster kit, west to east, with the tie cell in the middle so that its net stays short
set spare_kit {
  nand2_0 NAND2xp5_ASAP7_75t_R
  nand2_1 NAND2xp5_ASAP7_75t_R
  nor2_0  NOR2xp33_ASAP7_75t_R
  nor2_1  NOR2xp33_ASAP7_75t_R
  nand3   NAND3xp33_ASAP7_75t_R
  nor3    NOR3xp33_ASAP7_75t_R
  aoi21   AOI21xp5_ASAP7_75t_R
  tie     TIELOx1_ASAP7_75t_R
  oai21   OAI21xp5_ASAP7_75t_R
  aoi22   AOI22xp5_ASAP7_75t_R
  ao22    AO22x1_ASAP7_75t_R
  inv_0   INVx2_ASAP7_75t_R
  inv_1   INVx2_ASAP7_75t_R
  buf     BUFx4f_ASAP7_75t_R
  xor2    XOR2xp5_ASAP7_75t_L
  dff     DFFHQNx1_ASAP7_75t_R
}
set spare_width 0
foreach {kind master_name} $spare_kit {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: no master $master_name"
  }
  set spare_master($kind) $master
  incr spare_width [$master getWidth]
}

# keep-outs
# Macros with their halo, each macro's pin edge with its pin channel, and the half-density strips at the pins.
set macro_halo 1.08
set pin_channel 8.0
set keep_out {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set west [expr {[$box xMin] / double($dbu) - $macro_halo}]
  set east [expr {[$box xMax] / double($dbu) + $macro_halo}]
  if {[$inst getOrient] eq "MY"} {
    set east [expr {$east + $pin_channel}]
  } else {
    set west [expr {$west - $pin_channel}]
  }
  lappend keep_out [list $west [expr {[$box yMin] / double($dbu) - $macro_halo}] \
    $east [expr {[$box yMax] / double($dbu) + $macro_halo}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_out [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

proc kept_out {x y width} {
  global keep_out
  foreach box $keep_out {
    lassign $box west south east north
    if {$x + $width > $west && $x < $east && $y + 0.27 > $south && $y < $north} {
      return 1
    }
  }
  return 0
}

# denser patches
# The first placement shows where the control group and the actuator's last stages went. Each patch is the box
# that holds the middle 90% of its registers in x and in y, widened by half a grid step, and the control group's by a
# whole step, so that the half of its flops on the always-on branch still gives ECO 2 twice its need. The control
# group's data words (read data, write data and the wide parameters) spread along their loads, so they are left out
# of its box.
proc patch_of {patterns exclude margin} {
  global block dbu
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      continue
    }
    if {$exclude ne "" && [regexp $exclude $name]} {
      continue
    }
    foreach pattern $patterns {
      if {[regexp $pattern $name]} {
        lassign [$inst getLocation] x y
        lappend xs [expr {$x / double($dbu)}]
        lappend ys [expr {$y / double($dbu)}]
        break
      }
    }
  }
  if {[llength $xs] < 20} {
    error "spares: only [llength $xs] registers match $patterns"
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  set low [expr {int(0.05 * [llength $xs])}]
  set high [expr {int(0.95 * [llength $xs])}]
  return [list [expr {[lindex $xs $low] - $margin}] [expr {[lindex $ys $low] - $margin}] \
    [expr {[lindex $xs $high] + $margin}] [expr {[lindex $ys $high] + $margin}]]
}

set spare_step 15.0
set control_patch [patch_of {{^u_core_regs\.} {^u_axi_regs\.}} \
  {\.(ack_rdata|request_wdata|lambda|obs_gain|host_wr_data|s_axi_rdata|w_data|req_wdata)} $spare_step]
set actuator_patch [patch_of {{^u_actuator\.(sum|carry)_(re|im)} {^u_actuator\.rounded_} {^u_actuator\.result_}
  {^u_actuator\.out_[iq]}} "" [expr {$spare_step / 2}]]
puts [format "spares: control patch %.1f %.1f %.1f %.1f, actuator patch %.1f %.1f %.1f %.1f" \
  {*}$control_patch {*}$actuator_patch]

proc inside {x y box} {
  lassign $box west south east north
  return [expr {$x >= $west && $x <= $east && $y >= $south && $y <= $north}]
}

# sites
# A point of the grid takes the nearest row segment under it, within five rows. The cluster is slid along the row, a
# site at a time and at most 3 um either way, until it is clear of the keep-outs, of fixed cells such as taps, and
# of the clusters placed before.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
}
set rows [lsort -integer -index 0 $rows]

set taken {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIXED FIRM LOCKED} && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc site_free {x y} {
  global taken spare_width
  foreach box $taken {
    lassign $box west south east north
    if {$x + $spare_width > $west && $x < $east && $y < $north && $y + 1 > $south} {
      return 0
    }
  }
  return 1
}

proc cluster_site {x y} {
  global rows dbu site_width spare_width
  set target_x [expr {round($x * $dbu)}]
  set target_y [expr {round($y * $dbu)}]
  set candidates {}
  foreach row $rows {
    lassign $row row_y row_west row_east orient
    if {$row_west <= $target_x + $spare_width && $row_east >= $target_x && abs($row_y - $target_y) <= 1350} {
      lappend candidates [list [expr {abs($row_y - $target_y)}] {*}$row]
    }
  }
  set limit [expr {round(3.0 * $dbu / $site_width)}]
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate - row_y row_west row_east orient
    set start [expr {$row_west + round(($target_x - $row_west) / double($site_width)) * $site_width}]
    for {set step 0} {$step <= $limit} {incr step} {
      foreach sign {1 -1} {
        set site_x [expr {$start + $sign * $step * $site_width}]
        if {$site_x < $row_west || $site_x + $spare_width > $row_east} {
          continue
        }
        if {[kept_out [expr {$site_x / double($dbu)}] [expr {$row_y / double($dbu)}] \
               [expr {$spare_width / double($dbu)}]]} {
          continue
        }
        if {[site_free $site_x $row_y]} {
          return [list $site_x $row_y $orient]
        }
      }
    }
  }
  return ""
}

# grid points
# A regular grid of 15 um over the core, and in the patches the centre of each grid square as well, which makes
# them twice as dense.
set points {}
set half [expr {$spare_step / 2}]
for {set y [expr {$core_y + $half}]} {$y < $core_y_max} {set y [expr {$y + $spare_step}]} {
  for {set x [expr {$core_x + $half}]} {$x < $core_x_max} {set x [expr {$x + $spare_step}]} {
    lappend points [list $x $y]
    set centre_x [expr {$x + $half}]
    set centre_y [expr {$y + $half}]
    if {$centre_x < $core_x_max && $centre_y < $core_y_max
        && ([inside $centre_x $centre_y $control_patch] || [inside $centre_x $centre_y $actuator_patch])} {
      lappend points [list $centre_x $centre_y]
    }
  }
}

# clusters
set spare_count 0
set skipped 0
foreach point $points {
  lassign $point x y
  set site [cluster_site [expr {$x - $spare_width / 2.0 / $dbu}] $y]
  if {$site eq ""} {
    incr skipped
    continue
  }
  lassign $site site_x site_y orient
  set prefix [format "spare_%03d" $spare_count]
  incr spare_count
  set tie_net [odb::dbNet_create $block ${prefix}_tie_lo]
  set cell_x $site_x
  foreach {kind master_name} $spare_kit {
    set inst [odb::dbInst_create $block $spare_master($kind) ${prefix}_$kind]
    $inst setOrient $orient
    $inst setLocation $cell_x $site_y
    $inst setPlacementStatus FIRM
    incr cell_x [$spare_master($kind) getWidth]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {$kind eq "tie" || ([$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK")} {
        $iterm connect $tie_net
      }
    }
    # The flop's clock is connected after placement. The flop stays open to the tree builder, which stops on a
    # don't-touch sink, and the clock tree stage marks it once the tree is built.
    if {$kind ne "dff"} {
      $inst setDoNotTouch 1
    }
  }
  $tie_net setDoNotTouch 1
  lappend taken [list $site_x $site_y $cell_x [expr {$site_y + 1}]]
}
puts [format "spares: %d clusters of %d cells, %.2f um wide, %d grid points kept out" \
  $spare_count [expr {[llength $spare_kit] / 2}] [expr {$spare_width / double($dbu)}] $skipped]
