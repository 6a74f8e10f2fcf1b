set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set_thread_count $::env(THREADS)

set corner $::env(PATHS_CORNER)
set tag [string toupper $corner]
if {$tag ni {SS FF}} {
  error "new paths: corner ss or ff, not $corner"
}

# one corner a session, with the parasitics that sign-off extracted from the layout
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

# the two registers whose next state the ECO changes, in the released layout and in the ECO's
set side [expr {$tag eq "SS" ? "max" : "min"}]
puts "new paths: $::env(ODB_FILE), $tag, parasitics from $::env(SPEF_FILE)"
foreach register {u_core_regs.sticky[3]$_SDFF_PP0_ u_core_regs.ack_rdata[11]$_SDFFE_PP0P_} {
  set pin [get_pins -quiet "$register/D"]
  if {![llength $pin]} {
    error "new paths: no pin $register/D"
  }
  set path [lindex [find_timing_paths -to $pin -path_delay $side] 0]
  puts [format "new paths: end %-40s %-5s %8.1f ps  from %s" $register $side [get_property $path slack] \
    [get_full_name [get_property $path startpoint]]]
}

# the released registers whose outputs the ECO loads, with the worst path that each launches
set sources {}
for {set bit 0} {$bit < 10} {incr bit} {
  lappend sources "u_axi_regs.req_addr\[$bit\]\$_DFFE_PP_"
}
lappend sources {u_axi_regs.req_write$_DFFE_PP_} {u_axi_regs.req_toggle$_DFFE_PP_} \
  {u_core_regs.seen_toggle$_SDFFE_PP0P_} {u_core_regs.swap_req$_SDFFE_PP0P_} {u_core_regs.host_wr_req$_SDFFE_PP0P_} \
  {u_core_regs.cap_rd_req$_SDFFE_PP0P_} {u_sequencer.evt_drop$_SDFF_PP0_} {u_rst_core_sync.stage2$_DFF_P_}
foreach register $sources {
  set pin [get_pins -quiet "$register/CLK"]
  if {![llength $pin]} {
    error "new paths: no pin $register/CLK"
  }
  set path [lindex [find_timing_paths -from $pin -path_delay $side] 0]
  puts [format "new paths: from %-38s %-5s %8.1f ps  to %s" $register $side [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]
}

# worst path through each new cell, setup at the slow corner and hold at the fast one
set cells [get_cells -quiet eco1_*]
if {![llength $cells]} {
  puts "new paths: no ECO cells in this layout"
  exit
}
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
