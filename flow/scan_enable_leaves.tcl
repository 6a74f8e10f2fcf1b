set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set leaf_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set chain_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_R]
set leaf_size 24
set bin_size [expr {round(20.0 * $dbu)}]

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set leaves_before 0
set leaves_after 0
for {set chain 0} {$chain < 16} {incr chain} {
  set chain_net [$block findNet "scan_en_$chain"]
  if {$chain_net eq "NULL"} {
    error "scan enable: no net scan_en_$chain"
  }

  # the chain's flops and its present leaves
  set leaf_sinks {}
  set leaf_buffers {}
  foreach iterm [$chain_net getITerms] {
    set buffer [$iterm getInst]
    if {[[$iterm getMTerm] getName] ne "A"} {
      continue
    }
    lappend leaf_buffers $buffer
    set leaf_net [[$buffer findITerm Y] getNet]
    foreach pin [$leaf_net getITerms] {
      if {[[$pin getMTerm] getName] eq "SE"} {
        lassign [inst_centre [$pin getInst]] x y
        lappend leaf_sinks [list $pin $x $y]
      }
    }
  }
  incr leaves_before [llength $leaf_buffers]

  # groups by place: 20 um bins, up to 24 flops a leaf in each bin
  set leaf_bins [dict create]
  foreach leaf_sink $leaf_sinks {
    lassign $leaf_sink iterm x y
    dict lappend leaf_bins [list [expr {$x / $bin_size}] [expr {$y / $bin_size}]] $leaf_sink
  }
  set leaf_groups {}
  foreach key [lsort [dict keys $leaf_bins]] {
    set leaf_members [lsort -integer -index 2 [dict get $leaf_bins $key]]
    set count [expr {([llength $leaf_members] + $leaf_size - 1) / $leaf_size}]
    lappend leaf_groups {*}[balanced_split $leaf_members $count]
  }

  # leaves rebuilt: the old buffers are reused first, and each stands at the centre of its group
  set leaf 0
  foreach leaf_group $leaf_groups {
    if {$leaf < [llength $leaf_buffers]} {
      set buffer [lindex $leaf_buffers $leaf]
      set leaf_net [[$buffer findITerm Y] getNet]
    } else {
      set buffer [odb::dbInst_create $block $leaf_master "scan_en_buffer_${chain}_$leaf"]
      set leaf_net [odb::dbNet_create $block "scan_en_${chain}_$leaf"]
      [$buffer findITerm A] connect $chain_net
      [$buffer findITerm Y] connect $leaf_net
      set_dont_touch [$buffer getName]
    }
    set sum_x 0
    set sum_y 0
    foreach leaf_sink $leaf_group {
      lassign $leaf_sink iterm x y
      $iterm disconnect
      $iterm connect $leaf_net
      incr sum_x $x
      incr sum_y $y
    }
    $buffer setLocation [expr {$sum_x / [llength $leaf_group]}] [expr {$sum_y / [llength $leaf_group]}]
    $buffer setPlacementStatus PLACED
    incr leaf
  }
  foreach buffer [lrange $leaf_buffers $leaf end] {
    set leaf_net [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $leaf_net
  }
  incr leaves_after $leaf

  # The chain's buffer now reaches leaves as far apart as its flops, so it is a BUFx12 at their centre.
  set chain_buffer [$block findInst "scan_en_buffer_$chain"]
  $chain_buffer setDoNotTouch 0
  $chain_buffer swapMaster $chain_master
  $chain_buffer setDoNotTouch 1
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$chain_net getITerms] {
    if {[[$iterm getMTerm] getName] eq "A"} {
      lassign [inst_centre [$iterm getInst]] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  $chain_buffer setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}
puts "scan enable: $leaves_before leaves regrouped by place into $leaves_after"
