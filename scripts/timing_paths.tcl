set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set_thread_count $::env(THREADS)

set corner $::env(PATHS_CORNER)
set mode $::env(PATHS_MODE)
set tag [string toupper $corner]
if {$tag ni {SS FF} || $mode ni {func shift}} {
  error "timing paths: corner ss or ff and mode func or shift, not $corner $mode"
}

# one corner a session, with the parasitics that sign-off extracted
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
  error "timing paths: no parasitics in $::env(SPEF_FILE)"
}
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

puts "timing paths: $::env(ODB_FILE), $tag, $mode mode, parasitics from $::env(SPEF_FILE)"

proc section {title command} {
  puts "\n== $title\n== $command"
  uplevel #0 $command
}

# worst ends, one path each, as a table of group, start, end and slack
proc worst_ends {delay count} {
  set rows {}
  foreach path [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 \
                  -unique_paths_to_endpoint] {
    set launch [get_property $path startpoint_clock]
    lappend rows [list [get_property $path slack] [$path path_group] \
      [expr {$launch eq "" ? "(none)" : [get_name $launch]}] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  set rows [lrange [lsort -real -index 0 $rows] 0 [expr {$count - 1}]]
  if {[llength $rows] < $count} {
    error "timing paths: only [llength $rows] $delay paths found"
  }
  puts [format "%9s  %-10s  %-10s  %s" "slack ps" "path group" "launch" "start -> end"]
  foreach row $rows {
    lassign $row slack group launch start end
    puts [format "%9.1f  %-10s  %-10s  %s -> %s" $slack $group $launch $start $end]
  }
}

if {$mode eq "func" && $corner eq "ss"} {
  section "ten worst setup ends" {worst_ends max 10}
}
if {$corner eq "ff"} {
  section "five worst hold ends" {worst_ends min 5}
}

# regional gate enables, with the launch and capture clock latencies
if {$mode eq "func"} {
  set delay [expr {$corner eq "ss" ? "max" : "min"}]
  foreach region {act cap acc slv} {
    set enable [get_pins u_cg_${region}.u_icg/ENA]
    if {[llength $enable] != 1} {
      error "timing paths: no enable pin on u_cg_${region}.u_icg"
    }
    section "gate u_cg_$region enable, $delay" \
      "report_checks -path_delay $delay -to u_cg_${region}.u_icg/ENA -format full_clock -digits 1"
  }
}

# crossings
if {$mode eq "func" && $corner eq "ss"} {
  section "core to fabric" \
    {report_checks -path_delay max -from [get_clocks clk_core] -to [get_clocks clk_fabric] -format full_clock -digits 1}
  section "fabric to core" \
    {report_checks -path_delay max -from [get_clocks clk_fabric] -to [get_clocks clk_core] -format full_clock -digits 1}
  section "observation to core, under its max delay" \
    {report_checks -path_delay max -from [get_clocks clk_obs] -to [get_clocks clk_core] -format full_clock -digits 1}
}
if {$mode eq "func" && $corner eq "ff"} {
  section "core to fabric" \
    {report_checks -path_delay min -from [get_clocks clk_core] -to [get_clocks clk_fabric] -format full_clock -digits 1}
  section "fabric to core" \
    {report_checks -path_delay min -from [get_clocks clk_fabric] -to [get_clocks clk_core] -format full_clock -digits 1}
}
