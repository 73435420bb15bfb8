set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The chains were stitched by location after global placement. Once the tree is
# built, a shift path between two leaves of the tree sees their skew, and a path
# that stays under one leaf sees none. The flops are therefore taken leaf by leaf:
# the leaves are ordered by location as the flops were before, each leaf's flops
# follow one another, nearest first, and the sequence is cut into chains of equal
# length.
set chain_clocks {clk clk clk clk clk clk clk clk ahb_hclk ts_clk}
set band [expr {int(5.0 * $dbu)}]

# scan port buffers and the clock of each chain, as stitched
proc chain_ends {index} {
  set block [ord::get_db_block]
  set in_net [$block findNet scan_in_chain_$index]
  if {$in_net eq "NULL"} {
    error "scan_order: no net scan_in_chain_$index"
  }
  set in_buffer ""
  foreach iterm [$in_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set in_buffer [$iterm getInst]
    }
  }
  set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set out_buffer ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set out_buffer [$iterm getInst]
    }
  }
  if {$in_buffer eq "" || $out_buffer eq ""} {
    error "scan_order: chain $index has no port buffers"
  }
  return [list $in_net $in_buffer $out_buffer]
}

# scan inputs reached from a net, through the buffers that repair put in
proc scan_loads {net out_buffer} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {$inst eq $out_buffer} {
      lappend found [list out $inst]
    } elseif {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[string match BUF* [[$inst getMaster] getName]]} {
      lappend ::path_buffers $inst
      lappend found {*}[scan_loads [[$inst findITerm Y] getNet] $out_buffer]
    }
  }
  return $found
}

# flops of each chain, by walking it from its scan input
set path_buffers {}
set chains [dict create]
for {set index 0} {$index < [llength $chain_clocks]} {incr index} {
  lassign [chain_ends $index] in_net in_buffer out_buffer
  set members {}
  set net $in_net
  while {1} {
    set loads [scan_loads $net $out_buffer]
    if {[llength $loads] != 1} {
      error "scan_order: chain $index branches or breaks after [llength $members] flops"
    }
    lassign [lindex $loads 0] kind inst
    if {$kind eq "out"} {
      break
    }
    lappend members $inst
    set net [[$inst findITerm QN] getNet]
  }
  dict set chains $index $members
}

# same band ordering as the stitch, on the leaves' centres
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

# a leaf's flops in a path from the point nearest to where the chain stands
proc nearest_path {flops x y} {
  set ordered {}
  while {[llength $flops]} {
    set best 0
    set best_distance -1
    set position 0
    foreach flop $flops {
      lassign [$flop getLocation] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $position
        set best_distance $distance
      }
      incr position
    }
    set flop [lindex $flops $best]
    lappend ordered $flop
    lassign [$flop getLocation] x y
    set flops [lreplace $flops $best $best]
  }
  return $ordered
}

set reordered [dict create]
foreach clock [lsort -unique $chain_clocks] {
  set indexes [lsearch -all $chain_clocks $clock]

  # leaves and their centres
  set leaves [dict create]
  foreach index $indexes {
    foreach flop [dict get $chains $index] {
      dict lappend leaves [[$flop findITerm CLK] getNet] $flop
    }
  }
  set centres {}
  set total 0
  dict for {net flops} $leaves {
    set sum_x 0
    set sum_y 0
    foreach flop $flops {
      lassign [$flop getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $flops]
    lappend centres [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $net $count]
    incr total $count
  }

  # vertical strips of equal flop count, one for each chain, north over the west
  # half of a strip and back south over its east half
  set centres [lsort -integer -index 0 $centres]
  set strips [llength $indexes]
  set strip_leaves [lrepeat $strips {}]
  set before 0
  foreach centre $centres {
    set count [lindex $centre 3]
    set strip [expr {min($strips - 1, ($before + $count / 2) * $strips / $total)}]
    lset strip_leaves $strip [concat [lindex $strip_leaves $strip] [list $centre]]
    incr before $count
  }
  set sequence {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    set part [lindex $strip_leaves $strip]
    set count 0
    foreach centre $part {
      incr count [lindex $centre 3]
    }
    set west {}
    set east {}
    set seen 0
    foreach centre $part {
      if {$seen + [lindex $centre 3] / 2 < $count / 2} {
        lappend west $centre
      } else {
        lappend east $centre
      }
      incr seen [lindex $centre 3]
    }
    set order {}
    set x 0
    set y 0
    foreach centre [concat [snake $west $band 1] [snake $east $band 0]] {
      if {![llength $order]} {
        lassign $centre x y
      }
      set path [nearest_path [dict get $leaves [lindex $centre 2]] $x $y]
      lappend order {*}$path
      lassign [[lindex $path end] getLocation] x y
    }
    lappend sequence {*}$order
  }

  # equal lengths, so a chain may end inside a leaf
  set count [llength $sequence]
  for {set strip 0} {$strip < $strips} {incr strip} {
    set first [expr {$strip * $count / $strips}]
    set last [expr {($strip + 1) * $count / $strips - 1}]
    dict set reordered [lindex $indexes $strip] [lrange $sequence $first $last]
  }
}

# stitch again
set boundaries 0
foreach index [lsort -integer [dict keys $reordered]] {
  set order [dict get $reordered $index]
  lassign [chain_ends $index] in_net in_buffer out_buffer

  foreach flop $order {
    [$flop findITerm SI] disconnect
  }
  set previous_net $in_net
  set previous_leaf ""
  foreach flop $order {
    [$flop findITerm SI] connect $previous_net
    set previous_net [[$flop findITerm QN] getNet]
    set leaf [[$flop findITerm CLK] getNet]
    if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
      incr boundaries
    }
    set previous_leaf $leaf
  }
  [$out_buffer findITerm A] disconnect
  [$out_buffer findITerm A] connect $previous_net

  puts [format "scan_order: chain %d on %-8s %5d flops" $index [lindex $chain_clocks $index] [llength $order]]
}

# buffers that served only the old order
set removed 0
set changed 1
while {$changed} {
  set changed 0
  set kept {}
  foreach buffer [lsort -unique $path_buffers] {
    set output [[$buffer findITerm Y] getNet]
    set loads [llength [$output getBTerms]]
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      incr removed
      set changed 1
    } else {
      lappend kept $buffer
    }
  }
  set path_buffers $kept
}
puts "scan_order: $boundaries shift paths cross from one leaf clock to another, $removed buffers of the old order removed"
