set platform_dir $::env(FLOW_HOME)/platforms/asap7
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
}
set lib_dir $platform_dir/lib/NLDM
set_thread_count $::env(THREADS)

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

read_db $::env(OUT_DIR)/4_eco.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

set report_dir $::env(OUT_DIR)/reports
file mkdir $report_dir

# fill every free site
# Plain fillers only, since decaps placed after routing can break spacing to the wires over them. Each gap takes
# the fillers of its neighbours' threshold voltage.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
check_placement

# supplies of the fillers and of every cell added since the grid
global_connect

write_db $::env(OUT_DIR)/5_final.odb
write_def $::env(OUT_DIR)/5_final.def

# netlists: logic only for simulation, every cell with its supplies for layout comparison
set physical_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(FILLER|FILLERxp5|TAPCELL)_ASAP7} [$master getName]]} {
      lappend physical_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_masters $::env(OUT_DIR)/5_final.v
write_verilog -include_pwr_gnd $::env(OUT_DIR)/5_final_pg.v

# parasitics and timing
# The kit has one set of extraction rules, so both corners read the same SPEF. It is read once for each corner,
# since a single read leaves the fast corner's hold a few picoseconds off.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(OUT_DIR)/5_final.spef
read_spef -corner ss $::env(OUT_DIR)/5_final.spef
read_spef -corner ff $::env(OUT_DIR)/5_final.spef

foreach {corner side} {ss max ff min} {
  set worst [get_property [lindex [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack] 0] slack]
  set total 0.0
  set failing 0
  foreach end [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1000000 -endpoint_path_count 1 \
      -slack_max 0] {
    set total [expr {$total + [get_property $end slack]}]
    incr failing
  }
  puts [format "final: %s at %s, worst slack %.1f ps, TNS %.1f ps, %d failing ends" \
    [expr {$side eq "max" ? "setup" : "hold"}] $corner $worst $total $failing]
  report_checks -path_delay $side -scenes $corner -group_path_count 5 -fields {slew capacitance fanout} \
    > $report_dir/5_final_${side}_$corner.rpt
}
