source [file dirname [info script]]/setup.tcl

read_verilog $::env(NETLIST)
link_design hoylake_dpd
read_sdc $::env(SDC_FUNC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# outline
# The outline is fixed at the RTL freeze: 422 rows of 0.27 um and twice as wide, the core that a 54% starting
# utilization gave on the frozen netlist, inside a 2.16 um margin. The die is 232.20 x 118.26 um (27,460 um2).
set site_width 0.054
set row_height 0.27
set core_margin 2.16
outline_figure rows 422
set core_height [expr {$rows * $row_height}]
set core_width [expr {2.0 * $core_height}]
set core_area [expr {$core_width * $core_height}]

# the cell and macro area, for the log's utilization figure only
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
puts [format "floorplan: %d cells of %.1f um2, macros %.1f um2, core %.2f x %.2f um (%.1f um2), utilization %.1f%%" \
  $cell_count $cell_area $macro_area $core_width $core_height $core_area \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# M1 carries the cells' pins and rails and is reached from M2, so signals route on M2 to M7, inside the
# specification's M1 to M7.
set_routing_layers -signal M2-M7

# macro placement
# Coordinates are in microns from the core's south-west corner. The macros keep their pins on M4 at one vertical
# edge, so only R0 (pins west) and MY (pins east) are used, and both keep the pins on the M4 tracks when the
# macro's y is a multiple of 2.16 um, the common step of the rows (0.27) and of the M4 tracks (0.048).
proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] instances of $master match $pattern"
  }
  return [lindex $found 0]
}

proc snap {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

set table_width 8.36
set table_height 33.6
set capture_width 16.72
set basis_width 33.25
set macro_row_step 2.16

# The gain tables stand in one row, west to east, against the north edge, each with its pins east on a channel that
# holds the logic at its pins and their hold buffers. East-facing pins suit all five, because a trial placement with
# facing pairs put the read address, read data and write logic of the west-facing tables east of them as well.
set pin_channel 8.0
set control_half_width 15.0
set table_pitch [expr {$table_width + $pin_channel}]
set table_x [expr {$core_width / 2 - $control_half_width - 5 * $table_pitch + $pin_channel}]
set table_y [snap [expr {$core_height - $table_height}] $macro_row_step]

# capture RAMs on the south-east corner with the capture logic between them
outline_figure capture_channel 27.0
set capture_obs_x [snap [expr {$core_width - $capture_width}] $site_width]
set capture_tx_x [snap [expr {$capture_obs_x - $capture_channel - $capture_width}] $site_width]

# Basis buffers either side of the accumulate channel, Gram banks at its south end. The banks stand a pin channel
# off the buffers, whose lowest pins would else face a bank's back.
outline_figure accumulate_channel 50.0
# The backs of u_basis1 and u_cap_tx face each other across one keep-out width, since their obstructions abutting
# within a few nanometres broke metal spacing at routing.
set back_gap 1.08
set basis1_x [snap [expr {$capture_tx_x - $back_gap - $basis_width}] $site_width]
set basis0_x [snap [expr {$basis1_x - $accumulate_channel - $basis_width}] $site_width]
outline_figure basis_y [snap [expr {0.25 * $core_height}] $macro_row_step]
# u_basis0's read bus turns down through the gap between its pin edge and u_gram0's back to the vector feed below
# and west of the macro, so that gap is 4 um wider than a pin channel.
set basis0_gap [expr {$pin_channel + 4.0}]
set gram0_x [snap [expr {$basis0_x + $basis_width + $basis0_gap + $site_width}] $site_width]
set gram1_x [snap [expr {$basis1_x - $pin_channel - $table_width}] $site_width]

set macro_plan {}
for {set index 0} {$index < 5} {incr index} {
  lappend macro_plan [list fakeregfile_128x64 "(^|\[./\])u_gt${index}\[./\]" \
    [snap [expr {$table_x + $index * $table_pitch}] $site_width] $table_y MY]
}
lappend macro_plan [list fakeram_256x128 {(^|[./])u_cap_tx[./]} $capture_tx_x 0 MY]
lappend macro_plan [list fakeram_256x128 {(^|[./])u_cap_obs[./]} $capture_obs_x 0 R0]
lappend macro_plan [list fakeram7_64x256 {(^|[./])u_basis0[./]} $basis0_x $basis_y MY]
lappend macro_plan [list fakeram7_64x256 {(^|[./])u_basis1[./]} $basis1_x $basis_y R0]
lappend macro_plan [list fakeregfile_128x64 {(^|[./])u_gram0[./]} $gram0_x 0 MY]
lappend macro_plan [list fakeregfile_128x64 {(^|[./])u_gram1[./]} $gram1_x 0 R0]

foreach entry $macro_plan {
  lassign $entry master pattern x y orient
  set inst [find_macro $master $pattern]
  place_macro -macro_name [$inst getName] -orientation $orient -exact \
    -location [list [expr {$core_margin + $x}] [expr {$core_margin + $y}]]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "floorplan: %-32s %-4s at %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# rows, keep-outs and taps
# A 1.08 um keep-out leaves 5.8 um of rows in each table channel.
set macro_halo 1.08
tapcell -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -distance 25 -halo_width_x $macro_halo -halo_width_y $macro_halo

# Each table channel and each macro's pin edge is held to half density, so that the hold buffers of the macro
# inputs find room next to the pins later.
set pin_strip 3.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set low_y [expr {[$box yMin] / double($dbu)}]
  set high_y [expr {[$box yMax] / double($dbu)}]
  if {[$inst getOrient] eq "R0"} {
    set edge [expr {[$box xMin] / double($dbu)}]
    set strip [list [expr {max($core_margin, $edge - $pin_strip)}] $low_y $edge $high_y]
  } else {
    set edge [expr {[$box xMax] / double($dbu)}]
    set strip [list $edge $low_y [expr {min($core_margin + $core_width, $edge + $pin_strip)}] $high_y]
  }
  create_blockage -region $strip -max_density 50

  # A basis buffer's 256-bit read bus turns down past the bottom of its pin edge to the buffer multiplexer, which
  # packed under the macro's corner and took the vertical tracks of the pin column there. Below the corner the rows
  # on the channel side are held to half density, and those under the macro's body to a tenth, because every wire
  # to a cell under the body must pass the corner's one gcell column.
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    set corner_half [expr {2 * $pin_strip}]
    set corner_low [expr {max($core_margin, $low_y - 2 * $pin_strip)}]
    set body_side [expr {[$inst getOrient] eq "R0" ? 1 : -1}]
    set channel_x [expr {$edge - $body_side * $corner_half}]
    set body_x [expr {$edge + $body_side * 2 * $corner_half}]
    create_blockage -region [list [expr {min($edge, $channel_x)}] $corner_low [expr {max($edge, $channel_x)}] $low_y] \
      -max_density 50
    create_blockage -region [list [expr {min($edge, $body_x)}] $corner_low [expr {max($edge, $body_x)}] $low_y] \
      -max_density 10
  }
}
for {set index 0} {$index < 5} {incr index} {
  set west [expr {$core_margin + $table_x + $index * $table_pitch + $table_width}]
  create_blockage -region [list $west [expr {$core_margin + $table_y}] [expr {$west + $pin_channel}] \
    [expr {$core_margin + $core_height}]] -max_density 50
}

# pins
# West and east pins are on M4 and north and south pins on M5, each centred on a track of its layer.
proc track {value pitch offset} {
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

proc place_column {ports edge low high} {
  global die_width
  set step [expr {($high - $low) / max(1, [llength $ports] - 1)}]
  set index 0
  foreach port $ports {
    set y [track [expr {$high - $index * $step}] 0.048 0.012]
    set x [expr {$edge eq "west" ? 0.0 : $die_width}]
    place_pin -pin_name $port -layer M4 -location [list $x $y] -force_to_die_boundary
    incr index
  }
}

proc place_row {ports edge low step} {
  global die_height
  set index 0
  foreach port $ports {
    set x [track [expr {$low + $index * $step}] 0.048 0.012]
    set y [expr {$edge eq "south" ? 0.0 : $die_height}]
    place_pin -pin_name $port -layer M5 -location [list $x $y] -force_to_die_boundary
    incr index
  }
}

# Ports are taken from the design by pattern, buses with the most significant bit first.
proc ports {args} {
  set found {}
  foreach pattern $args {
    set names {}
    foreach term [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$term getName]] && [$term getSigType] ni {POWER GROUND}} {
        lappend names [$term getName]
      }
    }
    lappend found {*}[lsort -dictionary -decreasing $names]
  }
  return $found
}

# transmit ports in the same bit order on both sides, over the actuator band
outline_figure transmit_band {0.75 0.97}
set transmit_low [expr {$core_margin + [lindex $transmit_band 0] * $core_height}]
set transmit_high [expr {$core_margin + [lindex $transmit_band 1] * $core_height}]
place_column [ports tx_in_i* tx_in_q* tx_in_valid tx_uplink] west $transmit_low $transmit_high
place_column [ports tx_out_i* tx_out_q* tx_out_valid] east $transmit_low $transmit_high

# observation ports between the capture RAMs
set observation_ports [ports obs_in_i0* obs_in_q0* obs_in_i1* obs_in_q1* obs_in_valid]
set observation_low [expr {$core_margin + $capture_tx_x + $capture_width + 2.0}]
set observation_high [expr {$core_margin + $capture_obs_x - 2.0}]
place_row $observation_ports south $observation_low \
  [expr {($observation_high - $observation_low) / ([llength $observation_ports] - 1)}]

# control group at the centre of the north edge, clk_core in the middle
set write_ports [ports s_axi_aw* s_axi_w* s_axi_b*]
set clock_ports [ports rst_obs_n clk_obs rst_fabric_n clk_fabric clk_core rst_core_n]
set read_ports [ports s_axi_ar* s_axi_r* irq]
set control_ports [concat $write_ports $clock_ports $read_ports]
set control_step 0.24
set centre [expr {$core_margin + $core_width / 2}]
set control_low [expr {$centre - ([llength $write_ports] + 4) * $control_step}]
place_row $control_ports north $control_low $control_step
set control_high [expr {$control_low + ([llength $control_ports] - 1) * $control_step}]

# scan ports either side of the control group, the chains of the west half on the west
set scan_west [ports scan_en]
set scan_east {}
foreach port [concat [lreverse [ports scan_in*]] [lreverse [ports scan_out*]]] {
  regexp {\[([0-9]+)\]} $port -> bit
  if {$bit < 8} {
    lappend scan_west $port
  } else {
    lappend scan_east $port
  }
}
set scan_step 0.48
place_row $scan_west north [expr {$control_low - 1.0 - [llength $scan_west] * $scan_step}] $scan_step
place_row $scan_east north [expr {$control_high + 1.0 + $scan_step}] $scan_step

set unplaced {}
foreach term [$block getBTerms] {
  if {[llength [$term getBPins]] == 0} {
    lappend unplaced [$term getName]
  }
}
if {[llength $unplaced]} {
  error "floorplan: ports without a place: $unplaced"
}

# power grid
source [file dirname [info script]]/pdn.tcl

puts [format "floorplan: %d taps" [llength [lsearch -all -glob [lmap inst [$block getInsts] {[$inst getMaster] getName}] TAPCELL*]]]

# scan flops
source [file dirname [info script]]/scan_swap.tcl

write_db $::env(OUT_DIR)/1_floorplan.odb
