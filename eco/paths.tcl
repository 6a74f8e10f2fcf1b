set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set_thread_count $::env(THREADS)

set corner $::env(PATHS_CORNER)
set tag [string toupper $corner]
if {$tag ni {SS FF}} {
  error "eco paths: corner ss or ff, not $corner"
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
  error "eco paths: no parasitics in $::env(SPEF_FILE)"
}
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set side [expr {$tag eq "SS" ? "max" : "min"}]
puts "eco paths: $::env(ODB_FILE), $tag, $::env(SPEED_GRADE) MHz, parasitics from $::env(SPEF_FILE)"

# the ECO's ends: the spare flops on its nets and the two released registers whose next state takes a new term
set block [ord::get_db_block]
set ends {}
foreach net [$block getNets] {
  if {![string match eco2_* [$net getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match spare_*_dff [$inst getName]] && [[$iterm getMTerm] getName] eq "D"} {
      lappend ends [$inst getName]/D
    }
  }
}
if {[llength $ends] != 3} {
  error "eco paths: [llength $ends] spare flops on the ECO's nets, not 3"
}
lappend ends {u_core_regs.ack_rdata[14]$_SDFFE_PP0P_/D} {u_core_regs.core_irq$_SDFF_PP0_/D}
foreach end $ends {
  set pin [get_pins -quiet $end]
  if {![llength $pin]} {
    error "eco paths: no pin $end"
  }
  set path [lindex [find_timing_paths -to $pin -path_delay $side] 0]
  puts [format "eco paths: %-5s %8.1f ps  %-40s from %s" $side [get_property $path slack] $end \
    [get_full_name [get_property $path startpoint]]]
}

# the worst path through the ECO's nets, in full
set through {}
foreach net [$block getNets] {
  if {[string match eco2_* [$net getName]]} {
    lappend through [$net getName]
  }
}
report_checks -path_delay $side -through [get_nets $through] -format full_clock_expanded -fields {slew capacitance}
