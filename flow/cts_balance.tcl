# Sourced by cts.tcl once the tree is built. The tree builder puts the gate copies'
# clock pins on a tree of their own, beside the tree of the ungated registers, and
# balances the two at the gates' clock pins. A gated register then arrives one gate
# delay and its own wire after the ungated registers, and the staging registers
# behind two gates in series two gate delays after (route-4: 132 ps of skew at SS).
# Here the registers are balanced instead: each top gate is held to the mean arrival
# of the ungated registers less its own delay, counted from its clock pin to the mean
# of its registers, with a gate below it counted with its own delay. Arrivals are the
# slow corner's, from placement estimates.
# Each buffer that a step adds is legalized before the step measures it: left on top
# of the cell that it feeds, a delay buffer read up to 20 ps less than once placed.
#
# Delay buffers cost little power, since each drives one pin, so the gate tree is made
# early and then held back leaf by leaf. Taps and moves higher up the tree carry long
# wires: in trial runs, a tap buffer for each late gate cost 5 uW a gate and loaded
# the nets above it, and clock pins moved onto the register tree overloaded its few
# upper nets.
set balance_tolerance 8.0
set window 50.0
set delay_step 15.0
set tap_threshold 40.0
# The SRAMs' inputs need about 50 ps of hold: in a trial of the balanced tree, 719 of
# the 2,351 chains of hold buffers ended at SRAM inputs, which kept 60 ps or more of
# setup slack after repair. Their clock pins are therefore held 35 ps ahead of the
# registers around them, each gate on its own. The register files' inputs had no
# setup slack to give and stay balanced.
set sram_lead 35.0
set leaf_share 0.85
set leaf_cells {BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set tap_cell BUFx4_ASAP7_75t_L
set delay_cell BUFx2_ASAP7_75t_L
set shift_cells {BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set balance_report $reports/5_1_tree_balance.rpt

proc pin_arrival {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [get_property $pin arrival_max_rise]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc is_gate {inst} {
  return [expr {$inst ne "" && [string match ICG* [[$inst getMaster] getName]]}]
}

proc is_tree_buffer {inst} {
  return [expr {$inst ne "" && [string match BUF* [[$inst getMaster] getName]]}]
}

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# registers and gates that one clock port reaches, through buffers and gates
proc clock_sinks {port} {
  set ungated {}
  set gates {}
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set driver [net_driver $net]
    foreach iterm [input_loads $net] {
      set inst [$iterm getInst]
      if {[is_tree_buffer $inst]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[is_gate $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend gates $inst
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {![is_gate $driver]} {
        lappend ungated $iterm
      }
    }
  }
  return [list $ungated $gates]
}

# mean delay from a gate's clock pin to the registers and SRAMs below it
proc gate_delay {gate} {
  global gate_delays
  set name [$gate getName]
  if {[dict exists $gate_delays $name]} {
    return [dict get $gate_delays $name]
  }
  set start [pin_arrival [$gate findITerm CLK]]
  set total 0.0
  set loads [input_loads [[$gate findITerm GCLK] getNet]]
  if {[llength $loads] == 0} {
    error "cts_balance: gate $name drives nothing"
  }
  foreach iterm $loads {
    set inst [$iterm getInst]
    set arrival [pin_arrival $iterm]
    if {[is_gate $inst]} {
      set arrival [expr {$arrival + [gate_delay $inst]}]
    }
    set total [expr {$total + $arrival - $start}]
  }
  dict set gate_delays $name [expr {$total / [llength $loads]}]
  return [dict get $gate_delays $name]
}

# the leaf buffer of a gate: a tree buffer that drives gates and nothing else
proc gate_leaf {gate} {
  if {[leads_sram $gate]} {
    return ""
  }
  set leaf [net_driver [[$gate findITerm CLK] getNet]]
  if {![is_tree_buffer $leaf] || [string match clkbuf_tap_* [$leaf getName]]} {
    return ""
  }
  foreach iterm [input_loads [[$leaf findITerm Y] getNet]] {
    if {![is_gate [$iterm getInst]]} {
      return ""
    }
  }
  return $leaf
}

proc mean_arrival {iterms} {
  set total 0.0
  foreach iterm $iterms {
    set total [expr {$total + [pin_arrival $iterm]}]
  }
  return [expr {$total / [llength $iterms]}]
}

# lateness of each top gate's registers against the clock's ungated registers
proc gate_errors {port} {
  global gate_delays
  set gate_delays [dict create]
  lassign [clock_sinks $port] ungated gates
  if {[llength $ungated] == 0} {
    error "cts_balance: $port reaches no ungated register"
  }
  set target [mean_arrival $ungated]
  set errors {}
  foreach gate $gates {
    set clock_pin [$gate findITerm CLK]
    if {![is_gate [net_driver [$clock_pin getNet]]]} {
      set lead [expr {[leads_sram $gate] ? $::sram_lead : 0.0}]
      lappend errors [list $gate [expr {[pin_arrival $clock_pin] + [gate_delay $gate] + $lead - $target}]]
    }
  }
  return $errors
}

# a gate in front of an SRAM, the register files aside
proc leads_sram {gate} {
  foreach iterm [input_loads [[$gate findITerm GCLK] getNet]] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] && [string match fakeram* [$master getName]]} {
      return 1
    }
  }
  return 0
}

# a buffer between a net and the given loads, at a given place
proc insert_clock_buffer {master name net loads location} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set new_net [odb::dbNet_create $block $name]
  $new_net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $new_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $new_net
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc remove_clock_buffer {buffer} {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  foreach iterm [input_loads $output] {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

# the root buffer of the port's net whose branch holds the given clock pin
proc root_branch {port clock_pin} {
  set root_net [[[ord::get_db_block] findBTerm $port] getNet]
  set net [$clock_pin getNet]
  set branch ""
  while {$net ne $root_net} {
    set branch [net_driver $net]
    if {![is_tree_buffer $branch]} {
      return ""
    }
    set net [[$branch findITerm A] getNet]
  }
  return $branch
}

# register clock pins that a clock port reaches, behind gates or not
proc clock_registers {port} {
  set registers {}
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    lappend registers {*}[clock_registers_of $net]
    foreach iterm [input_loads $net] {
      set inst [$iterm getInst]
      if {[is_tree_buffer $inst]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[is_gate $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend nets [[$inst findITerm GCLK] getNet]
      }
    }
  }
  return $registers
}

proc clock_registers_of {net} {
  set registers {}
  foreach iterm [input_loads $net] {
    set master [[$iterm getInst] getMaster]
    if {![$master isBlock] && ([string match SDF* [$master getName]] || [string match DFF* [$master getName]])} {
      lappend registers $iterm
    }
  }
  return $registers
}

proc register_count {gate} {
  set count 0
  foreach iterm [input_loads [[$gate findITerm GCLK] getNet]] {
    set inst [$iterm getInst]
    incr count [expr {[is_gate $inst] ? [register_count $inst] : 1}]
  }
  return $count
}

set balance_lines {}
set shifts 0
set taps 0
set delays 0
set_propagated_clock [all_clocks]
estimate_parasitics -placement

foreach port {clk ahb_hclk ts_clk} {
  set errors [gate_errors $port]
  if {[llength $errors] == 0} {
    continue
  }

  # Gates far later than the rest, mostly the first of two gates in series and the
  # gates in front of SRAMs, go up their branch through a tap buffer beside the tree
  # buffer there, one gate at a time.
  set late_gates {}
  foreach entry $errors {
    lassign $entry gate late
    if {$late <= ([leads_sram $gate] ? $balance_tolerance : $tap_threshold)} {
      continue
    }
    set clock_pin [$gate findITerm CLK]
    set current [pin_arrival $clock_pin]
    set leaf [net_driver [$clock_pin getNet]]
    if {![is_tree_buffer $leaf]} {
      continue
    }
    set leaf_delay [expr {$current - [pin_arrival [$leaf findITerm A]]}]
    set best ""
    set best_miss $late
    set branch $leaf
    while {[is_tree_buffer $branch]} {
      set input [$branch findITerm A]
      if {[llength [[$input getNet] getBTerms]]} {
        break
      }
      set miss [expr {[pin_arrival $input] + $leaf_delay - ($current - $late)}]
      if {abs($miss) < abs($best_miss)} {
        set best $branch
        set best_miss $miss
      }
      set branch [net_driver [$input getNet]]
    }
    if {$best ne ""} {
      lappend late_gates [list $gate $best $late]
    }
  }
  foreach entry $late_gates {
    lassign $entry gate branch late
    insert_clock_buffer $tap_cell clkbuf_tap_[incr taps] [[$branch findITerm A] getNet] \
      [list [$gate findITerm CLK]] [$branch getLocation]
    lappend balance_lines [format "%-40s %7.1f ps late, tapped above %s" [$gate getName] $late [$branch getName]]
  }
  detailed_placement
  estimate_parasitics -placement

  # The gates of one leaf buffer of the gate tree arrive together: in a trial on
  # route-4's placement, nine tenths of the variance of gate lateness lay between
  # leaves. So the two trees are moved against each other until all but the latest
  # leaves are early, and each early leaf then waits behind delay buffers of its own.
  set leaves [dict create]
  foreach entry [gate_errors $port] {
    lassign $entry gate late
    set leaf [gate_leaf $gate]
    if {$leaf ne ""} {
      dict lappend leaves [$leaf getName] $late
    }
  }
  set leaf_lateness [lsort -real [lmap {name values} $leaves {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]]
  set target [lindex $leaf_lateness [expr {int($leaf_share * ([llength $leaf_lateness] - 1))}]]
  lassign [clock_sinks $port] ungated gates
  set register_root [root_branch $port [lindex $ungated 0]]
  set gate_root [root_branch $port [[lindex [lindex $errors 0] 0] findITerm CLK]]
  set early_root [expr {$target > 0 ? $register_root : $gate_root}]

  # The root buffer of the earlier tree is sized down, and where that is not enough
  # a buffer is added behind it and sized, to whichever delay comes nearest to the
  # target. Nothing changes where no size comes nearer than the trees are already.
  set shifted 0.0
  set shift_size none
  if {$register_root ne $gate_root && $early_root ne "" && abs($target) > 2.0} {
    set probe [lindex [input_loads [[$early_root findITerm Y] getNet]] 0]
    set before [pin_arrival $probe]
    set root_size [[$early_root getMaster] getName]
    set best_miss [expr {abs($target)}]
    foreach buffer [list $early_root ""] {
      if {$buffer eq ""} {
        if {$best_miss < $balance_tolerance / 2} {
          break
        }
        $early_root swapMaster [[ord::get_db] findMaster $root_size]
        set net [[$early_root findITerm Y] getNet]
        set buffer [insert_clock_buffer [lindex $shift_cells 0] clkbuf_shift_[incr shifts] $net [input_loads $net] [$early_root getLocation]]
      }
      set best_cell ""
      if {$buffer ne $early_root} {
        detailed_placement
        estimate_parasitics -placement
      }
      foreach cell $shift_cells {
        $buffer swapMaster [[ord::get_db] findMaster $cell]
        set delay [expr {[pin_arrival $probe] - $before}]
        if {abs($delay - abs($target)) < $best_miss} {
          set best_miss [expr {abs($delay - abs($target))}]
          set best_cell $cell
          set shifted $delay
        }
      }
      if {$best_cell ne ""} {
        $buffer swapMaster [[ord::get_db] findMaster $best_cell]
        set shift_size "[$buffer getName] as $best_cell"
      } elseif {$buffer eq $early_root} {
        $early_root swapMaster [[ord::get_db] findMaster $root_size]
      } else {
        remove_clock_buffer $buffer
        incr shifts -1
      }
    }
    estimate_parasitics -placement
  }
  lappend balance_lines [format "%s: %d gates tapped, leaf at %.0f%% %.1f ps late, %s tree delayed by %.1f ps (%s)" \
    $port [llength $late_gates] [expr {100 * $leaf_share}] $target \
    [expr {$early_root eq $register_root ? "register" : "gate"}] $shifted $shift_size]

  # late leaves up one level, where the gain fits: the leaf buffer takes its clock
  # from the net above its driver
  set leaves [dict create]
  foreach entry [gate_errors $port] {
    lassign $entry gate late
    set leaf [gate_leaf $gate]
    if {$leaf ne ""} {
      dict lappend leaves [$leaf getName] $late
    }
  }
  set moves {}
  dict for {name values} $leaves {
    set late [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set input [[$block findInst $name] findITerm A]
    set parent [net_driver [$input getNet]]
    if {$late <= $balance_tolerance || ![is_tree_buffer $parent] || [llength [[[$parent findITerm A] getNet] getBTerms]]} {
      continue
    }
    set gain [expr {[pin_arrival $input] - [pin_arrival [$parent findITerm A]]}]
    if {abs($late - $gain) < $late - $balance_tolerance / 2} {
      lappend moves [list $input [[$parent findITerm A] getNet]]
    }
  }
  foreach move $moves {
    lassign $move input net
    $input disconnect
    $input connect $net
  }
  estimate_parasitics -placement
  lappend balance_lines "$port: [llength $moves] late leaves take their clock one level up"

  # late leaves sized up, each to the size whose gain comes nearest to its lateness
  set sized 0
  set leaves [dict create]
  foreach entry [gate_errors $port] {
    lassign $entry gate late
    set leaf [gate_leaf $gate]
    if {$leaf ne ""} {
      dict lappend leaves [$leaf getName] [list $gate $late]
    }
  }
  dict for {name entries} $leaves {
    set late [expr {[tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 1}]] / [llength $entries]}]
    if {$late <= $balance_tolerance} {
      continue
    }
    set leaf [$block findInst $name]
    set probe [[lindex [lindex $entries 0] 0] findITerm CLK]
    set before [pin_arrival $probe]
    set size [[$leaf getMaster] getName]
    set best $size
    set best_miss $late
    foreach cell $leaf_cells {
      $leaf swapMaster [[ord::get_db] findMaster $cell]
      set miss [expr {$late - ($before - [pin_arrival $probe])}]
      if {abs($miss) < $best_miss} {
        set best $cell
        set best_miss [expr {abs($miss)}]
      }
    }
    $leaf swapMaster [[ord::get_db] findMaster $best]
    if {$best ne $size} {
      incr sized
    }
  }
  lappend balance_lines "$port: $sized late leaves sized up"

  # delay buffers in front of early leaves, and of early gates that share no leaf, one a pass
  # A leaf is early when the mean lateness of its gates, each counted by the registers
  # behind it, is: in route-8's tree the plain mean delayed a leaf whose two 16-register
  # gates were already late, and left their 47 registers 44 ps after the ungated mean.
  set kept_out [dict create]
  foreach pass {1 2 3 4} {
    set leaves [dict create]
    foreach entry [gate_errors $port] {
      lassign $entry gate late
      set leaf [gate_leaf $gate]
      if {$leaf ne ""} {
        dict lappend leaves [$leaf getName] $late [register_count $gate]
      }
    }
    set early {}
    dict for {name values} $leaves {
      if {[dict exists $kept_out $name]} {
        continue
      }
      set weighted 0.0
      set count 0
      foreach {late registers} $values {
        set weighted [expr {$weighted + $late * $registers}]
        incr count $registers
      }
      set weighted [expr {$weighted / $count}]
      if {$weighted < -$balance_tolerance} {
        lappend early [list $name [[$block findInst $name] findITerm A] $weighted]
      }
    }
    foreach entry [gate_errors $port] {
      lassign $entry gate late
      if {$late < -$balance_tolerance && [gate_leaf $gate] eq "" && ![dict exists $kept_out [$gate getName]]} {
        lappend early [list [$gate getName] [$gate findITerm CLK] $late]
      }
    }
    set inserted {}
    foreach entry $early {
      lassign $entry name input before
      set buffer [insert_clock_buffer $delay_cell clkbuf_delay_[incr delays] [$input getNet] [list $input] [[$input getInst] getLocation]]
      lappend inserted [list $name $buffer $before]
    }
    detailed_placement
    estimate_parasitics -placement

    # A delay buffer adds 19 to 41 ps at SS once legalized, against the tolerance of
    # 8 ps, so one that leaves its leaf later than it was early is taken out again.
    set after [dict create]
    foreach entry [gate_errors $port] {
      lassign $entry gate late
      set leaf [gate_leaf $gate]
      set registers [register_count $gate]
      dict lappend after [$gate getName] $late $registers
      if {$leaf ne ""} {
        dict lappend after [$leaf getName] $late $registers
      }
    }
    set undone 0
    foreach entry $inserted {
      lassign $entry name buffer before
      set weighted 0.0
      set count 0
      foreach {late registers} [dict get $after $name] {
        set weighted [expr {$weighted + $late * $registers}]
        incr count $registers
      }
      if {abs($weighted / $count) > abs($before)} {
        remove_clock_buffer $buffer
        dict set kept_out $name 1
        incr undone
      }
    }
    estimate_parasitics -placement
    lappend balance_lines "$port: [expr {[llength $inserted] - $undone}] leaves delayed in pass $pass, $undone taken out again"
  }

  # The registers' spread is set by the latest of them, mostly behind gates with 16 or
  # more registers, which the leaf passes cannot make earlier. So the earliest groups of
  # registers, a gate's or an ungated leaf's, are held back instead, each behind delay
  # buffers of its own until its first register falls within the window of the latest,
  # as long as its last register stays a buffer's delay ahead of it.
  foreach pass {1 2 3 4 5 6} {
    # After three passes the leaf delays are looked at again: a delay that now leaves its
    # leaf later than it would be early without it is taken out (in trial cts-7, 26 of
    # them, among them the one in front of the latest registers, behind 10-load gates
    # that had been early when it was added), and the window passes run again.
    if {$pass == 4} {
      foreach round {1 2} {
        set leaves [dict create]
        foreach entry [gate_errors $port] {
          lassign $entry gate late
          set leaf [gate_leaf $gate]
          if {$leaf ne ""} {
            dict lappend leaves [$leaf getName] $late [register_count $gate]
          }
        }
        set removed {}
        dict for {name values} $leaves {
          set input [[$block findInst $name] findITerm A]
          set delay [net_driver [$input getNet]]
          if {$delay eq "" || ![string match clkbuf_delay_* [$delay getName]] || [llength [input_loads [$input getNet]]] != 1} {
            continue
          }
          set weighted 0.0
          set count 0
          foreach {late registers} $values {
            set weighted [expr {$weighted + $late * $registers}]
            incr count $registers
          }
          set weighted [expr {$weighted / $count}]
          set gain [expr {[pin_arrival $input] - [pin_arrival [$delay findITerm A]]}]
          if {abs($weighted - $gain) < abs($weighted) - 1.0} {
            lappend removed $delay
          }
        }
        foreach delay $removed {
          remove_clock_buffer $delay
        }
        estimate_parasitics -placement
        lappend balance_lines "$port: [llength $removed] leaf delays taken out in review $round"
      }
    }

    set groups [dict create]
    set latest 0.0
    foreach iterm [clock_registers $port] {
      set arrival [pin_arrival $iterm]
      set latest [expr {max($latest, $arrival)}]
      set driver [net_driver [$iterm getNet]]
      if {[is_gate $driver]} {
        set input [$driver findITerm CLK]
      } elseif {[is_tree_buffer $driver] && [llength [input_loads [$iterm getNet]]] == [llength [clock_registers_of [$iterm getNet]]]} {
        set input [$driver findITerm A]
      } else {
        continue
      }
      set key [$driver getName]
      if {[dict exists $groups $key]} {
        lassign [dict get $groups $key] input first last members
        dict set groups $key [list $input [expr {min($first, $arrival)}] [expr {max($last, $arrival)}] [linsert $members end $iterm]]
      } else {
        dict set groups $key [list $input $arrival $arrival [list $iterm]]
      }
    }
    set held {}
    dict for {name group} $groups {
      lassign $group input first last members
      if {$first < $latest - $window && $last + $delay_step < $latest && ![dict exists $kept_out $name]} {
        set buffer [insert_clock_buffer $delay_cell clkbuf_delay_[incr delays] [$input getNet] [list $input] [[$input getInst] getLocation]]
        lappend held [list $name $buffer $members]
      }
    }
    detailed_placement
    estimate_parasitics -placement

    # a group that would become the latest keeps its clock
    set undone 0
    foreach entry $held {
      lassign $entry name buffer members
      set last 0.0
      foreach iterm $members {
        set last [expr {max($last, [pin_arrival $iterm])}]
      }
      if {$last > $latest} {
        remove_clock_buffer $buffer
        dict set kept_out $name 1
        incr undone
      }
    }
    estimate_parasitics -placement
    lappend balance_lines [format "%s: %d groups held back in window pass %d, %d taken out again, latest register %.1f ps" \
      $port [expr {[llength $held] - $undone}] $pass $undone $latest]
  }

  set lateness {}
  foreach entry [gate_errors $port] {
    lassign $entry gate late
    lappend lateness $late
    lappend balance_lines [format "%-40s %7.1f ps after balancing" [$gate getName] $late]
  }
  lappend balance_lines [format "%s: gate lateness %.1f to %.1f ps" $port \
    [tcl::mathfunc::min {*}$lateness] [tcl::mathfunc::max {*}$lateness]]
}
set taps [llength [lsearch -all [lmap inst [$block getInsts] {$inst getName}] clkbuf_tap_*]]
set delays [llength [lsearch -all [lmap inst [$block getInsts] {$inst getName}] clkbuf_delay_*]]
set summary_line "cts_balance: $shifts shift buffers, $taps tap buffers, $delays delay buffers"
puts $summary_line
puts [join [lsearch -all -inline -regexp $balance_lines {^\S+: }] "\n"]
set stream [open $balance_report w]
puts $stream [join [linsert $balance_lines 0 $summary_line] "\n"]
close $stream
