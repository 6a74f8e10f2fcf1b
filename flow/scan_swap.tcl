# Every DFFHQN becomes the SDFH of the same drive and threshold, on the same nets. The SDFH has only QN, like the
# DFFHQN, so the function stays. The odb swap refuses masters with more pins, so each flop is made anew.
set block [ord::get_db_block]
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> drive library]} {
    continue
  }
  set scan_master [[ord::get_db] findMaster SDFHx${drive}_$library]
  set name [$inst getName]
  set connections {}
  foreach pin {CLK D QN} {
    lappend connections $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  incr swapped
}
global_connect

set left [llength [lsearch -all -glob [lmap inst [$block getInsts] {[$inst getMaster] getName}] DFF*]]
puts "scan: $swapped flops swapped, $left other flops left"
