lassign $argv out_dir sdc
set rtl_files [lrange $argv 2 end]
set top hoylake_dpd
set platform $::env(FLOW_HOME)/platforms/asap7

# libraries
# standard cells come first because the first library sets the units (ps, fF); the memories follow
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT} {
    foreach group {SIMPLE AO OA INVBUF} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
    read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
foreach memory {fakeregfile_128x64 fakeram_256x128 fakeram7_64x256} {
    read_liberty $lib_dir/$memory.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach memory {fakeregfile_128x64 fakeram_256x128 fakeram7_64x256} {
    read_lef $platform/lef/$memory.lef
}
flow_source $platform/setRC.tcl

# cells
# flops map to DFFHQN only, which the layout swaps for SDFH scan flops. DFFHQx4, the falling-edge, set/reset and
# latch cells have no scan twin. The clock gates are instantiated by hand, never inferred.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# registers
# every register of the RTL keeps its name and its polarity, so the RTL and netlist can be compared flop by flop
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

read_rtl -top $top {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out_dir/stages

# reports
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
write_register_record -flat $out_dir/registers.tsv

# threshold voltage mix
set counts [dict create R 0 L 0 SL 0 other 0]
set total 0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
        dict incr counts $flavour
    } else {
        dict incr counts other
    }
    incr total
}
set report [open $out_dir/vt.txt w]
puts $report [format "%-8s %8s %7s" flavour cells share]
foreach flavour {R L SL other} {
    set count [dict get $counts $flavour]
    puts $report [format "%-8s %8d %6.1f%%" $flavour $count [expr {$total ? 100.0 * $count / $total : 0}]]
}
puts $report [format "%-8s %8d" total $total]
close $report

write_netlist -flat $out_dir/$top.v
