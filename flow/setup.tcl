set platform_dir $::env(FLOW_HOME)/platforms/asap7
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
}
set lef_dir $platform_dir/lef
set lib_dir $platform_dir/lib/NLDM
set macro_masters {fakeregfile_128x64 fakeram_256x128 fakeram7_64x256}

set_thread_count $::env(THREADS)

# outline figures
# The main outline's figures stand in the stages that use them, each set through outline_figure. A derivative
# outline sets its own first, in the file that OUTLINE_FIGURES names, and outline_figure then leaves them alone.
proc outline_figure {name value} {
  upvar #0 $name variable
  if {![info exists variable]} {
    set variable $value
  }
}
if {[info exists ::env(OUTLINE_FIGURES)]} {
  source $::env(OUTLINE_FIGURES)
}

# technology, cells and macros
if {[[ord::get_db] getTech] eq "NULL"} {
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $lef_dir/$macro.lef
  }
}

# slow corner, 0.63 V and 100 C
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]] 0]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro $macro_masters {
  read_liberty $lib_dir/$macro.lib
}

