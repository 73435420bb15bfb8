set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# chains by clock: eight on clk, one each on ahb_hclk and ts_clk
set chain_clocks {clk clk clk clk clk clk clk clk ahb_hclk ts_clk}
set band [expr {int(5.0 * $dbu)}]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

# clock port of a flop, through clock gates and buffers
proc clock_source {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    switch -glob [[$driver getMaster] getName] {
      ICG* {set net [[$driver findITerm CLK] getNet]}
      BUF* - CKBUF* {set net [[$driver findITerm A] getNet]}
      default {return ""}
    }
  }
}

set flops [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set source [clock_source [[$inst findITerm CLK] getNet]]
  if {$source ni $chain_clocks} {
    error "scan_stitch: [$inst getName] is clocked from '$source', which has no chain"
  }
  lassign [$inst getLocation] x y
  dict lappend flops $source [list $x $y $inst]
}

# Order by location. The flops of a clock are cut into equal vertical strips, one
# for each chain. A chain starts at the south end of its strip's west half, runs north
# in bands of 5 um that alternate in direction, and comes back south over the east half,
# so both of its ends lie near the scan ports on the south edge.
proc snake {members band north} {
  set keyed {}
  foreach member $members {
    lassign $member x y
    set row [expr {$y / $band}]
    if {!$north} {
      set row [expr {-$row}]
    }
    set column [expr {($row % 2) ? -$x : $x}]
    lappend keyed [list $row $column $member]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

set chains {}
foreach clock [lsort -unique $chain_clocks] {
  set indexes [lsearch -all $chain_clocks $clock]
  set members [lsort -integer -index 0 [dict get $flops $clock]]
  set count [llength $members]
  set strips [llength $indexes]
  for {set strip 0} {$strip < $strips} {incr strip} {
    set first [expr {$strip * $count / $strips}]
    set last [expr {($strip + 1) * $count / $strips - 1}]
    set part [lrange $members $first $last]
    set middle [expr {[llength $part] / 2}]
    set ordered [concat [snake [lrange $part 0 [expr {$middle - 1}]] $band 1] \
                        [snake [lrange $part $middle end] $band 0]]
    dict set chains [lindex $indexes $strip] $ordered
  }
}

# A scan port's buffer stands at its pin, inside the core, as the other port buffers
# do. Placed at the flop that it serves, it left up to 180 um of wire on the port's
# own net, whose delay the block's timing model could not follow.
proc at_pin {port inst} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set pin [$port getBBox]
  set master [$inst getMaster]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2 - [$master getWidth] / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2 - [$master getHeight] / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc port_buffer {name master port} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  at_pin $port $inst
  return $inst
}

# stitch
foreach index [lsort -integer [dict keys $chains]] {
  set chain [dict get $chains $index]

  # scan_in to the first flop, through a buffer
  set first [lindex $chain 0 2]
  set in_port [$block findBTerm "scan_in\[$index\]"]
  set in_net [$in_port getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$index\]"]
    $in_port connect $in_net
  }
  if {[llength [$in_net getITerms]] != 0} {
    error "scan_stitch: scan_in\[$index\] already has loads"
  }
  set in_buffer [port_buffer scan_in_buffer_$index $buffer_master $in_port]
  set in_chain [odb::dbNet_create $block scan_in_chain_$index]
  [$in_buffer findITerm A] connect $in_net
  [$in_buffer findITerm Y] connect $in_chain
  [$first findITerm SI] disconnect
  [$first findITerm SI] connect $in_chain

  # flop to flop, QN into the next SI
  set previous $first
  foreach member [lrange $chain 1 end] {
    set flop [lindex $member 2]
    set si [$flop findITerm SI]
    $si disconnect
    $si connect [[$previous findITerm QN] getNet]
    set previous $flop
  }

  # last flop to scan_out, through the port buffer that replaced the constant
  set out_port [$block findBTerm "scan_out\[$index\]"]
  set out_net [$out_port getNet]
  set out_buffer ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set out_buffer [$iterm getInst]
    }
  }
  if {$out_buffer eq "" || ![string match BUF* [[$out_buffer getMaster] getName]]} {
    error "scan_stitch: scan_out\[$index\] is not driven by a port buffer"
  }
  set constant [[$out_buffer findITerm A] getNet]
  [$out_buffer findITerm A] disconnect
  [$out_buffer findITerm A] connect [[$previous findITerm QN] getNet]
  at_pin $out_port $out_buffer

  # the tie cell goes once nothing else reads it
  if {$constant ne "NULL" && [llength [$constant getITerms]] == 1 && [llength [$constant getBTerms]] == 0} {
    odb::dbInst_destroy [[lindex [$constant getITerms] 0] getInst]
    odb::dbNet_destroy $constant
  }

  puts [format "scan_stitch: chain %d on %-8s %5d flops" $index [lindex $chain_clocks $index] [llength $chain]]
}

# every scan flop must now be on a chain
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[[$inst findITerm SI] getNet] eq [[$inst findITerm QN] getNet]} {
    error "scan_stitch: [$inst getName] was left out of every chain"
  }
}
