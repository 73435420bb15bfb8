read_db $::env(FLOW_BUILD)/5_1_tree.odb
set block [ord::get_db_block]
set reports $::env(FLOW_BUILD)/reports

# Port delays count from the registers' mean clock arrival, which the SDC measures
# once the tree is built, so it is read afresh here.
source [file dirname [file normalize [info script]]]/libraries.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]

# setup, then hold at both corners
# The global-route stage repairs hold again at 9 ps. In route-4, endpoints near the
# margin lost up to 5.4 ps from placement to global-route estimates, so this stage
# repairs to 4 ps and leaves the rest to the better estimate.
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -max_passes 10

# registers whose launches still miss setup take their clock from higher up the tree
# The gates are clocked ahead of their registers by their own delay, so an enable has
# that much less time than a data input. Where one register launches the enables of
# many gate copies (scan_valid_reg reaches 410 of them), repair cannot buffer the net
# fast enough, and the register is clocked early by what its misses need, as far as
# its own inputs leave room. Such registers are listed in the clock report apart.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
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

proc clock_arrival {iterm} {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

estimate_parasitics -placement
set launch_report $reports/5_cts_launch.rpt
report_checks -path_delay max -scenes slow -group_path_count 3000 -endpoint_path_count 1 \
  -slack_max 0 -format summary > $launch_report
set misses [dict create]
set stream [open $launch_report]
foreach line [split [read $stream] "\n"] {
  if {[regexp {^(\S+)/\S+ \(\S+\) +\S+ \(\S+\) +(-[0-9.]+)$} $line -> start slack]} {
    dict lappend misses $start $slack
  }
}
close $stream

set early_lines {}
set moves {}
dict for {name slacks} $misses {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [llength $slacks] < 20 || [[$inst getMaster] isBlock]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set needed [expr {10.0 - [tcl::mathfunc::min {*}$slacks]}]
  set room [expr {[input_slack $inst] - 30.0}]
  set current [clock_arrival $clock_pin]
  # the first net up the tree that gives what the misses need, or else the highest
  # within the room of the register's own inputs
  set target ""
  set target_gain 0.0
  set driver [net_driver [$clock_pin getNet]]
  while {[string match BUF* [[$driver getMaster] getName]]} {
    set input [$driver findITerm A]
    if {[llength [[$input getNet] getBTerms]]} {
      break
    }
    # a new buffer at the register adds about 20 ps
    set gain [expr {$current - [clock_arrival $input] - 20.0}]
    if {$gain > $room} {
      break
    }
    if {$gain > 0.0} {
      set target [$input getNet]
      set target_gain $gain
    }
    if {$gain >= $needed} {
      break
    }
    set driver [net_driver [$input getNet]]
  }
  set gain $target_gain
  if {$target eq ""} {
    lappend early_lines [format "%-45s %4d misses to %7.1f ps, inputs %7.1f ps, kept" $name [llength $slacks] [expr {-$needed + 10}] [expr {$room + 30}]]
    continue
  }
  lappend moves [list $clock_pin $target]
  lappend early_lines [format "%-45s %4d misses to %7.1f ps, inputs %7.1f ps, clocked %.1f ps earlier" $name [llength $slacks] \
    [expr {-$needed + 10}] [expr {$room + 30}] $gain]
}
set early_buffers 0
foreach inst [$block getInsts] {
  if {[string match clkbuf_early_* [$inst getName]]} {
    incr early_buffers
  }
}
foreach move $moves {
  lassign $move clock_pin target
  set old_driver [net_driver [$clock_pin getNet]]
  set name clkbuf_early_[incr early_buffers]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] $name]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $target
  $clock_pin disconnect
  $clock_pin connect $net
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}[[$clock_pin getInst] getLocation]
  $buffer setPlacementStatus PLACED
  # an early buffer of the tree stage left without loads goes
  if {[string match clkbuf_early_* [$old_driver getName]] && [llength [[[$old_driver findITerm Y] getNet] getITerms]] == 1} {
    set old_net [[$old_driver findITerm Y] getNet]
    odb::dbInst_destroy $old_driver
    odb::dbNet_destroy $old_net
  }
}
set stream [open $reports/5_cts_early.rpt w]
puts $stream [join $early_lines "\n"]
close $stream
puts [join $early_lines "\n"]
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -max_passes 10

estimate_parasitics -placement
repair_timing -hold -hold_margin 4 -max_buffer_percent 20

set_placement_padding -global -left 1 -right 1
# optimize_mirroring is not run: it takes nets of equal extent in the order of their
# memory addresses, so two runs of the same input can flip different cells.
detailed_placement
check_placement -verbose

# reports
estimate_parasitics -placement
set summary {}
foreach corner $::env(CORNERS) {
  lappend summary [format "%-6s setup WNS %7.1f ps  TNS %9.1f ps  hold WNS %7.1f ps  TNS %9.1f ps" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}
set hold_buffers 0
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    incr hold_buffers
  }
}
lappend summary "hold buffers $hold_buffers"
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/5_cts_setup_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 > $reports/5_cts_hold_paths.rpt
report_clock_skew -setup > $reports/5_cts_skew.rpt
report_clock_skew -hold >> $reports/5_cts_skew.rpt
set stream [open $reports/5_cts_summary.rpt w]
puts $stream [join $summary "\n"]
close $stream
puts [join $summary "\n"]

write_db $::env(FLOW_BUILD)/5_cts.odb
