set platform_dir $::env(FLOW_HOME)/platforms/asap7
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
}
set lib_dir $platform_dir/lib/NLDM
set_thread_count $::env(THREADS)

# corners
# Setup is repaired at the slow corner and hold at the fast one. The macros have only a typical view, which
# stands in both.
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

read_db $::env(OUT_DIR)/3_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

set report_dir $::env(OUT_DIR)/reports
file mkdir $report_dir
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# layers, and the blockages at the macro pins and under the Gram banks, which go after routing
source [file dirname [info script]]/route_rules.tcl

# global route
# The router accepts overflow where the layer adjustment leaves free tracks, so the congestion report is read back:
# every entry in it is an overflowing gcell edge, and a route without overflow writes none.
proc check_overflow {report_file} {
  set edges 0
  if {[file exists $report_file]} {
    set report [open $report_file]
    set edges [regexp -all -line {^violation type:} [read $report]]
    close $report
  }
  puts "route: $edges gcell edges overflow ($report_file)"
  if {$edges > 0} {
    error "route: global routing overflows on $edges gcell edges"
  }
}

file delete $report_dir/4_congestion.rpt $report_dir/4_congestion_repair.rpt
global_route -congestion_report_file $report_dir/4_congestion.rpt -verbose
check_overflow $report_dir/4_congestion.rpt

# timing repair on the global routes
estimate_parasitics -global_routing
repair_design
# The repair aims at the grade's goal of +17.0 ps rather than at zero. With no margin it stopped at +9.8 ps on the
# global routes in run p4e, and the solve unit's address and multiplier ends kept +14.9 ps after extraction. It swaps
# no threshold voltage: in run p40 it sized 12,047 cells at once, 9,016 of them to a faster threshold, which took the
# SLVT share from 10.6% to 24.6% and the workload power 1.5% above release 3.1's for slack far past the margin.
repair_timing -setup -setup_margin 17.0 -skip_vt_swap
set hold_margin 10
# The route stage's hold repair keeps more than its margin in hand where it takes the wires a little worse, and in
# run p21 it put delay after the uplink gate on ends up to about 20 ps over its margin, so the side branches take
# every late end up to 15 ps over it first.
set branch_margin [expr {$hold_margin + 15.0}]
set branch_stage route
set branch_parasitics -global_routing
source [file dirname [info script]]/hold_branches.tcl
repair_timing -hold -hold_margin $hold_margin
foreach net $branch_stems {
  unset_dont_touch [get_nets $net]
}

# Hold repair can leave a small hold buffer driving a long net, such as one write-data bit into both basis
# buffers, so slew and capacitance are repaired once more.
repair_design

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/4_congestion_repair.rpt
check_overflow $report_dir/4_congestion_repair.rpt
check_placement

estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# antennas
# The technology LEF has no antenna rules, so this finds nothing on ASAP7. It stays to catch a kit that has them.
if {[check_antennas -report_file $report_dir/4_antenna_global.rpt] > 0} {
  repair_antennas -jumper_only
}

# detailed route
file delete $report_dir/4_route_drc.rpt
detailed_route -output_drc $report_dir/4_route_drc.rpt -verbose 1

foreach blockage $pin_blockages {
  odb::dbObstruction_destroy $blockage
}

set violations 0
if {[file exists $report_dir/4_route_drc.rpt]} {
  set report [open $report_dir/4_route_drc.rpt]
  set violations [regexp -all -line {^violation type:} [read $report]]
  close $report
}
puts "route: $violations violations left after detailed routing"
puts "route: [check_antennas -report_file $report_dir/4_antenna.rpt] antenna violations"

write_db $::env(OUT_DIR)/4_route.odb
