set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set_thread_count $::env(THREADS)

# slow corner, every flavour
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]] 0]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro {fakeregfile_128x64 fakeram_256x128 fakeram7_64x256} {
  read_liberty $lib_dir/$macro.lib
}
read_db $::env(ODB_FILE)

# a routed database with its parasitics and built tree, or a placed one with estimated wires and ideal clocks
if {[info exists ::env(SPEF_FILE)]} {
  read_spef $::env(SPEF_FILE)
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
} else {
  read_sdc $::env(SDC_FILE)
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
}

# every setup end below the threshold, one path each
set threshold [expr {$::env(END_THRESHOLD)}]
set ends [open $::env(ENDS_FILE) w]
puts $ends "slack_ps\tlaunch\tcapture\tstart\tend\tlogic_depth"
set count 0
foreach path [find_timing_paths -path_delay max -slack_max $threshold -group_path_count 1000000 \
                -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set launch [get_property $path startpoint_clock]
  set capture [get_property $path endpoint_clock]
  set depth 0
  foreach point [get_property $path points] {
    if {[get_property [get_property $point pin] direction] eq "output"} {
      incr depth
    }
  }
  puts $ends [format "%.1f\t%s\t%s\t%s\t%s\t%d" [get_property $path slack] \
    [expr {$launch eq "" ? "-" : [get_name $launch]}] [expr {$capture eq "" ? "-" : [get_name $capture]}] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] $depth]
  incr count
}
close $ends
puts "failing ends: $count ends below $threshold ps in $::env(ENDS_FILE)"
report_wns
report_tns
