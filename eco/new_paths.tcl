set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set_thread_count $::env(THREADS)

set corner $::env(PATHS_CORNER)
set tag [string toupper $corner]
if {$tag ni {SS FF}} {
  error "new paths: corner ss or ff, not $corner"
}

# one corner a session, with the parasitics that sign-off extracted from the ECO's layout
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib.gz]] 0]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
foreach macro {fakeregfile_128x64 fakeram_256x128 fakeram7_64x256} {
  read_liberty $lib_dir/$macro.lib
}
read_db $::env(ODB_FILE)
if {![file exists $::env(SPEF_FILE)]} {
  error "new paths: no parasitics in $::env(SPEF_FILE)"
}
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# worst path through each new cell, setup at the slow corner and hold at the fast one
set side [expr {$tag eq "SS" ? "max" : "min"}]
set cells [get_cells eco1_*]
if {![llength $cells]} {
  error "new paths: no ECO cells in $::env(ODB_FILE)"
}
puts "new paths: $::env(ODB_FILE), $tag, parasitics from $::env(SPEF_FILE)"
foreach cell $cells {
  set path [lindex [find_timing_paths -through [get_pins -of_objects $cell -filter "direction == output"] \
    -path_delay $side] 0]
  if {$path eq ""} {
    error "new paths: no $side path through [get_full_name $cell]"
  }
  puts [format "new paths: %-24s %-5s %8.1f ps  %s -> %s" [get_full_name $cell] $side [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
report_checks -path_delay $side -through [get_pins -of_objects $cells -filter "direction == output"] \
  -fields {slew capacitance fanout} -digits 1
