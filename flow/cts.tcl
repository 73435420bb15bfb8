read_db $::env(FLOW_BUILD)/4_place.odb
set block [ord::get_db_block]
set reports $::env(FLOW_BUILD)/reports

source [file dirname [file normalize [info script]]]/libraries.tcl
read_sdc $::env(FLOW_SDC)
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)

# Clock wires are estimated on M5, where the tree is routed. The platform's default
# clock resistance is nearly three times that of M5.
set_wire_rc -clock -layer M5

# macro clock pins off the tree
# The tree builder would give the SRAMs a tree of their own, balanced apart from the
# registers, so they are hung on the register tree's leaves once it is built.
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
      lappend macro_pins [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}
puts "cts: [llength $macro_pins] macro clock pins taken off the tree"

# clock gates split by location
# A gate that drives a whole register file needs a deep tree of its own, which puts it
# far earlier than its registers and eats its enable path's time. Each gate is
# therefore cloned so that every copy drives at most 16 registers near it, and all
# copies are LVT at twice the drive. The registers are cut in halves across the longer
# side of their box until each part is small enough.
proc bisect {sinks size} {
  if {[llength $sinks] <= $size} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $size] [bisect [lrange $sorted $half end] $size]]
}

proc centre {members} {
  set sum_x 0
  set sum_y 0
  foreach member $members {
    incr sum_x [lindex $member 0]
    incr sum_y [lindex $member 1]
  }
  return [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
}

set gate_master [[ord::get_db] findMaster ICGx2_ASAP7_75t_L]
set clones 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  $gate swapMaster $gate_master
  set gated [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $x $y $iterm]
    }
  }
  set groups [bisect $sinks 16]
  $gate setLocation {*}[centre [lindex $groups 0]]

  set index 1
  foreach members [lrange $groups 1 end] {
    incr index
    set clone [odb::dbInst_create $block $gate_master "[$gate getName]_split_$index"]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[$gated getName]_split_$index"]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    foreach member $members {
      set iterm [lindex $member 2]
      $iterm disconnect
      $iterm connect $net
    }
    $clone setLocation {*}[centre $members]
    $clone setPlacementStatus PLACED
    incr clones
  }
}
puts "cts: $clones clock gates added by splitting"
set_placement_padding -global -left 1 -right 1
detailed_placement

# tree
# The tree is built on the clock ports' nets only. Each split gate then drives its
# registers directly and stands in the tree as one more sink, clocked with the ungated
# registers around it. Left to itself, the builder gave the gates a tree of their own
# and its delay buffers left them 200 ps ahead of the registers that launch their enables.
# CKINVDCx5p33 has no layout in the LVT library, so the builder's dummy loads are left out.
set root_nets {}
foreach port {clk ahb_hclk ts_clk} {
  lappend root_nets [[$block findBTerm $port] getNet]
}
clock_tree_synthesis \
  -clk_nets [lmap net $root_nets {$net getName}] \
  -root_buf BUFx24_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_size 16 \
  -sink_clustering_max_diameter 30 \
  -dont_use_dummy_load \
  -apply_ndr full \
  -repair_clock_nets

# Macros hang on the nearest leaf that drives registers of the same clock, so that
# their clock arrives with the registers around them.
proc leaf_nets {root_net} {
  set leaves {}
  set pending [list $root_net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      switch -glob [[$inst getMaster] getName] {
        BUF* {lappend pending [[$inst findITerm Y] getNet]}
        SDF* - DFF* {incr registers}
      }
    }
    if {$registers > 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

set hung {}
foreach entry $macro_pins {
  lassign $entry iterm root_net
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach net [leaf_nets $root_net] {
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      lassign [[$driver getInst] getLocation] bx by
      set distance [expr {abs($bx - $x) + abs($by - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "cts: no register leaf of [$root_net getName] for [[$iterm getInst] getName]"
  }
  $iterm connect $best
  lappend hung [format "%-45s %-28s %6.1f um" [[$iterm getInst] getName] [$best getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# legal placement of the tree buffers
set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose

# reports, with the tree propagated
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set stream [open $reports/5_1_tree.rpt w]
puts $stream "macro clock pins and the leaves that they hang on"
puts $stream [join $hung "\n"]
close $stream
report_clock_skew -setup > $reports/5_1_tree_skew.rpt
report_clock_latency -include_internal_latency >> $reports/5_1_tree_skew.rpt
foreach corner $::env(CORNERS) {
  puts [format "%-6s setup WNS %7.1f ps  TNS %9.1f ps  hold WNS %7.1f ps" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner]]
}

write_db $::env(FLOW_BUILD)/5_1_tree.odb
