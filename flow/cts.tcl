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

# clock gates split by location
# A gate that drives a whole register file would need a deep tree of its own, which
# puts it far ahead of its registers and eats its enable path's time. Each gate is
# therefore cloned so that every copy drives at most 16 registers within a box of
# 20 um half-perimeter, and stands at their centre. The registers are cut in halves
# across the longer side of their box until each part is small and close enough.
# Gates in front of SRAM clock pins stay where placement put them, as ICGx5: an SRAM
# clock pin takes 25 fF, and ICGx2 gave it 120 ps of slew at SS.
set dbu [$block getDbUnitsPerMicron]
set group_size 16
set group_span [expr {20 * $dbu}]

proc span {sinks} {
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [list $width $height]
}

proc bisect {sinks} {
  lassign [span $sinks] width height
  if {[llength $sinks] <= $::group_size && $width + $height <= $::group_span} {
    return [list $sinks]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]]] [bisect [lrange $sorted $half end]]]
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

# gate size by load: ICGx2 up to 8 registers, ICGx3 above
proc gate_master {members} {
  return [[ord::get_db] findMaster [expr {[llength $members] <= 8 ? "ICGx2_ASAP7_75t_L" : "ICGx3_ASAP7_75t_L"}]]
}

set clones 0
set macro_gates 0
set group_sizes {}
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set gated [[$gate findITerm GCLK] getNet]
  set sinks {}
  set macro_sinks 0
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      if {[[$iterm getInst] isBlock]} {
        incr macro_sinks
      }
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $x $y $iterm]
    }
  }
  if {$macro_sinks > 0} {
    if {$macro_sinks != [llength $sinks]} {
      error "cts: [$gate getName] drives SRAM clock pins and registers"
    }
    $gate swapMaster [[ord::get_db] findMaster ICGx5_ASAP7_75t_L]
    incr macro_gates
    continue
  }

  set groups [bisect $sinks]
  set first [lindex $groups 0]
  $gate swapMaster [gate_master $first]
  $gate setLocation {*}[centre $first]
  lappend group_sizes [llength $first]

  set index 1
  foreach members [lrange $groups 1 end] {
    incr index
    set clone [odb::dbInst_create $block [gate_master $members] "[$gate getName]_split_$index"]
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
    lappend group_sizes [llength $members]
    incr clones
  }
}
puts "cts: $clones clock gates added by splitting, [llength $group_sizes] register groups of\
  [tcl::mathfunc::min {*}$group_sizes] to [tcl::mathfunc::max {*}$group_sizes] registers,\
  $macro_gates SRAM clock gates"
set_placement_padding -global -left 1 -right 1
detailed_placement

# tree
# The tree is built on the clock ports' nets only, so that each split gate drives its
# registers directly and stands in the tree as a sink. Left to itself, the builder
# gave the gates a tree of their own and its delay buffers left them 200 ps ahead of
# the registers that launch their enables. The builder still puts the gates on a tree
# of their own beside the registers' tree, clustered here in eights within 30 um
# (the default, four within 341 um, gave the 1,296 gates of clk 324 leaf buffers).
# Leaf buffers are BUFx4, which saved 0.6 mW at SS against the builder's BUFx8 in a
# trial on route-4's placement (cts-3).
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
  -sink_clustering_buffer BUFx4_ASAP7_75t_L \
  -macro_clustering_size 8 \
  -macro_clustering_max_diameter 30 \
  -dont_use_dummy_load \
  -apply_ndr full \
  -repair_clock_nets

# double spacing on the tree's upper layers only
# Near a pin the detailed router narrows a wire with a non-default rule to the LEF's
# spacing and leaves those shapes out of its own marker count, but a router in a later
# session holds them to the rule: route-4 then missed it 95 times on M1 to M3 at the
# tree's pins. The nets that the builder chose keep a rule, with the LEF's spacing on
# M1 to M3 and double spacing on M4 to M7, where the tree is routed.
create_ndr -name CLOCK_TREE -width {M1:M7 *1} -spacing {M1:M3 *1 M4:M7 *2}
set tree_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    assign_ndr -ndr CLOCK_TREE -net [$net getName]
    incr tree_nets
  }
}
puts "cts: rule CLOCK_TREE on $tree_nets tree nets"

set_placement_padding -global -left 1 -right 1
detailed_placement

# registers on the trunk moved to a leaf
# The builder leaves a few registers on the nets of its upper buffers, which clock them
# 30 to 40 ps ahead of every leaf (trial on this placement: 2 of 12,571 clk registers,
# at 314 and 323 ps against 350 ps for the earliest leaf at SS). Each such register is
# moved to the nearest net of its clock whose driver drives registers and no buffer.
foreach root $root_nets {
  set leaves {}
  set moves {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set buffers {}
    set registers {}
    set driver ""
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[string match BUF* [$master getName]]} {
        lappend buffers [$iterm getInst]
      } elseif {[string match DFF* [$master getName]] || [string match SDF* [$master getName]]} {
        lappend registers $iterm
      }
    }
    foreach buffer $buffers {
      lappend nets [[$buffer findITerm Y] getNet]
    }
    if {[llength $buffers] && [llength $registers]} {
      lappend moves {*}$registers
    } elseif {[llength $registers] && $driver ne ""} {
      lappend leaves [list $net {*}[$driver getLocation]]
    }
  }
  foreach iterm $moves {
    lassign [[$iterm getInst] getLocation] x y
    set nearest ""
    set nearest_distance 0
    foreach leaf $leaves {
      lassign $leaf net leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $net
        set nearest_distance $distance
      }
    }
    if {$nearest eq ""} {
      error "cts: no leaf net of [$root getName] for [[$iterm getInst] getName]"
    }
    $iterm disconnect
    $iterm connect $nearest
    puts [format "cts: [[$iterm getInst] getName] moved from the trunk to [$nearest getName], %.1f um away" \
      [expr {$nearest_distance / double([$block getDbUnitsPerMicron])}]]
  }
}

# gates clocked ahead by their own delay
source [file dirname [file normalize [info script]]]/cts_balance.tcl

# scan chains ordered by leaf clock
source [file dirname [file normalize [info script]]]/scan_order.tcl

# registers that launch many misses start one tree level earlier
# After the tree, most setup misses started at one register whose leaf came late
# (scan_valid_reg launched 264 of 343 after repair, run cts-2). Such a register, or the
# clock gate of such an SRAM, is clocked from the net ahead of its leaf buffer through
# a buffer of its own, where its inputs leave room for it.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set launch_report $reports/5_1_tree_launch.rpt
report_checks -path_delay max -scenes slow -group_path_count 3000 -endpoint_path_count 1 \
  -slack_max 0 -format summary > $launch_report
set misses [dict create]
set stream [open $launch_report]
foreach line [split [read $stream] "\n"] {
  if {[regexp {^(\S+)/\S+ \(\S+\) +\S+ \(\S+\) +(-[0-9.]+)$} $line -> start slack]} {
    dict incr misses $start
  }
}
close $stream

# a buffer of the clock tree in front of one clock pin
proc buffer_clock_pin {pin name} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] $name]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [$pin getNet]
  $pin disconnect
  $pin connect $net
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}[[$pin getInst] getLocation]
  $buffer setPlacementStatus PLACED
}

proc earlier_net {iterm} {
  set driver ""
  foreach pin [[$iterm getNet] getITerms] {
    if {[$pin isOutputSignal]} {
      set driver [$pin getInst]
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    return ""
  }
  return [[$driver findITerm A] getNet]
}

proc input_slack {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK" && [$iterm getNet] ne "NULL"} {
      set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
      if {$slack ne "" && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

set moved {}
set early_pins {}
set early_buffers 0
dict for {name count} $misses {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || $count < 20} {
    continue
  }
  # the pin to move: a register's clock, or the clock gate in front of an SRAM
  set clock_pins {}
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        foreach pin [[$iterm getNet] getITerms] {
          if {[$pin isOutputSignal]} {
            lappend clock_pins [[$pin getInst] findITerm CLK]
          }
        }
      }
    }
    set room [input_slack $inst]
  } else {
    lappend clock_pins [$inst findITerm CLK]
    set room [input_slack $inst]
  }
  if {$room < 100} {
    lappend moved [format "%-45s %4d misses, inputs %7.1f ps, kept" $name $count $room]
    continue
  }
  lappend early_pins {*}[lsort -unique $clock_pins]
  lappend moved [format "%-45s %4d misses, inputs %7.1f ps, clocked one level earlier" $name $count $room]
}
foreach pin $early_pins {
  set net [earlier_net $pin]
  if {$net ne ""} {
    $pin disconnect
    $pin connect $net
    buffer_clock_pin $pin clkbuf_early_[incr early_buffers]
  }
}
puts [join $moved "\n"]

# legal placement of the tree buffers
set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose

# reports, with the tree propagated
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -setup > $reports/5_1_tree_skew.rpt
report_clock_latency -include_internal_latency >> $reports/5_1_tree_skew.rpt
foreach corner $::env(CORNERS) {
  puts [format "%-6s setup WNS %7.1f ps  TNS %9.1f ps  hold WNS %7.1f ps" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner]]
}

write_db $::env(FLOW_BUILD)/5_1_tree.odb
