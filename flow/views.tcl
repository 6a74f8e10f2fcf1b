set platform_dir $::env(FLOW_HOME)/platforms/asap7
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
}
set lib_dir $platform_dir/lib/NLDM
set_thread_count $::env(THREADS)

set design hoylake_dpd
set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
set work_dir $view_dir/work
file mkdir $work_dir

proc check_view {path} {
  if {![file exists $path] || [file size $path] == 0} {
    error "views: $path was not written"
  }
  puts [format "views: %s, %d bytes" $path [file size $path]]
}

# libraries of one corner
# With several corners in one session, the timing model takes the slow corner's clock-to-output at every corner.
# The memories have only a typical view, which stands in at all three.
set tag [string toupper $corner]
if {$tag ni {SS TT FF}} {
  error "views: no corner $corner, only ss, tt and ff"
}
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib.gz]] 0]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
foreach macro {fakeregfile_128x64 fakeram_256x128 fakeram7_64x256} {
  read_liberty $lib_dir/$macro.lib
}

read_db $::env(OUT_DIR)/5_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# parasitics
# The kit has one set of extraction rules, so the three corners' files hold the same values.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef_file $view_dir/${design}_$corner.spef
write_spef $spef_file
check_view $spef_file
read_spef $spef_file

# timing model
# It is written from the functional constraints less their set_driving_cell lines, so that no arc carries the
# delay of an input driver that the top replaces with its own.
set sdc_in [open $::env(SDC_FUNC)]
set sdc_lines [split [read $sdc_in] \n]
close $sdc_in
set model_sdc $work_dir/model_$corner.sdc
set sdc_out [open $model_sdc w]
puts $sdc_out [join [lsearch -all -inline -not -regexp $sdc_lines {^\s*set_driving_cell\s}] \n]
close $sdc_out

set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]

set lib_file $view_dir/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $lib_file
check_view $lib_file

# The model's area is the sum of its cells, and a top that places the block needs the outline.
set die [$block getDieArea]
set outline [format %.3f [expr {[$die dx] * double([$die dy]) / ($dbu * $dbu)}]]
set lib_in [open $lib_file]
set liberty [read $lib_in]
close $lib_in
if {![regsub {(\n\s*area\s*:\s*)[0-9.]+\s*;} $liberty "\\1$outline;" liberty]} {
  error "views: $lib_file has no area"
}
set lib_out [open $lib_file w]
puts -nonewline $lib_out $liberty
close $lib_out
puts [format "views: %s, %d timing arcs, area %s um2" $lib_file [regexp -all {\n\s*timing\s*\(} $liberty] $outline]

# layout, netlist and constraints
# These are the same at every corner, so only the slow corner's session writes them.
if {$corner eq "ss"} {
  set lef_file $view_dir/$design.lef
  write_abstract_lef -bloat_occupied_layers $lef_file
  check_view $lef_file

  # fillers, taps and decaps have supply pins only and stay out of the netlist
  set physical_masters {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set signal_pins 0
      foreach term [$master getMTerms] {
        if {[$term getSigType] ni {POWER GROUND}} {
          incr signal_pins
        }
      }
      if {$signal_pins == 0} {
        lappend physical_masters [$master getName]
      }
    }
  }
  set verilog_file $view_dir/$design.v
  write_verilog -remove_cells $physical_masters $verilog_file
  check_view $verilog_file

  # Each mode's constraints are written out resolved, with the reference register that the port budgets
  # measured on this layout, so that they read without the sign-off command's script.
  foreach {mode sdc_file} [list func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)] {
    read_sdc -mode $mode $sdc_file
    set mode_file $view_dir/$design.$mode.sdc
    write_sdc -mode $mode $mode_file
    check_view $mode_file
  }
}
