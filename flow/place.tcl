source [file dirname [info script]]/setup.tcl

read_db $::env(OUT_DIR)/1_floorplan.odb
read_sdc $::env(SDC_FUNC)
source $platform_dir/setRC.tcl

# first placement, for the order of the scan chains
outline_figure place_density 0.62
global_placement -density $place_density
source [file dirname [info script]]/scan_stitch.tcl

# spare cells
# The clusters go in after the first placement, which shows where the control group and the actuator's last stages
# lie, and before the timing-driven placement, which then places the logic around them.
source [file dirname [info script]]/spare_cells.tcl
write_db $::env(OUT_DIR)/2_1_scan.odb

global_placement -timing_driven -skip_initial_place -density $place_density

# scan enable leaves
# The chains were stitched after the first placement, and timing-driven placement then moved some flops far from
# the buffer of their scan enable leaf (one leaf net spanned 176 um and broke the slew limit). The leaves are made
# anew from the flops' places, up to 24 flops in each 20 um bin, with each buffer at the centre of its flops.
source [file dirname [info script]]/scan_enable_leaves.tcl
write_db $::env(OUT_DIR)/2_2_global_place.odb

# the half-density strips at the macro pins served the placer only, and hold buffers take that room later
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

# port buffers
# every port that switches meets a buffer at the edge, so its driver and load are those of the constraints
buffer_ports -inputs -outputs

estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
check_placement

# spare flop clocks, on the placed design and before the clock tree
source [file dirname [info script]]/spare_clocks.tcl

# supply connections
global_connect
check_power_grid -net VDD
check_power_grid -net VSS
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "place: [$inst getName] has its supply pin [[$iterm getMTerm] getName] open"
    }
  }
}

# figures
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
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
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
puts [format "place: %d instances, %d cells and taps of %.1f um2, macros %.1f um2, utilization %.1f%%" \
  [llength [$block getInsts]] $cell_count $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

set report_dir $::env(OUT_DIR)/reports
file mkdir $report_dir
report_checks -path_group clk_core -format end -group_path_count 100000 > $report_dir/2_place_clk_core_ends.rpt
set worst ""
set total 0.0
set failing 0
set report [open $report_dir/2_place_clk_core_ends.rpt]
foreach line [split [read $report] \n] {
  if {[regexp {(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> slack]} {
    set worst [expr {$worst eq "" ? $slack : min($worst, $slack)}]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
}
close $report
puts [format "place: clk_core worst slack %.1f ps, TNS %.1f ps, %d failing ends" $worst $total $failing]
report_checks -path_group clk_core -group_path_count 5 -fields {capacitance slew fanout} > $report_dir/2_place_worst.rpt
report_worst_slack -max
report_tns -max
report_wns -min

write_db $::env(OUT_DIR)/2_place.odb
write_def $::env(OUT_DIR)/2_place.def
