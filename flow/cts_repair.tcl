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
# The hold margin covers the difference between placement estimates and extracted
# parasitics, which was a few ps on the placed trial netlist.
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -max_passes 10

# gate copies whose enable still misses setup are clocked later
# The tree clocks each gate copy ahead of its registers by the gate's own delay, so
# an enable has that much less time than a register's input. A gate copy whose enable
# still misses takes one to three buffers in front of its clock pin, where the paths
# that its registers launch leave room for the delay.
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

proc launch_slack {gate} {
  set worst 1e9
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set slack [get_property [get_pins [$inst getName]/[[$output getMTerm] getName]] slack_max]
        if {$slack ne "" && $slack < $worst} {
          set worst $slack
        }
      }
    }
  }
  return $worst
}

set delayed {}
set late_gates {}
set delay_buffers 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set slack [get_property [get_pins [$gate getName]/ENA] slack_max]
  if {$slack >= 0} {
    continue
  }
  set count [expr {min(3, int(ceil(-$slack / 18.0)))}]
  set room [launch_slack $gate]
  if {$room < 25.0 * $count + 10.0} {
    lappend delayed [format "%-40s enable %7.1f ps, launch %7.1f ps, kept" [$gate getName] $slack $room]
    continue
  }
  lappend late_gates [list $gate $count]
  lappend delayed [format "%-40s enable %7.1f ps, launch %7.1f ps, %d buffers" [$gate getName] $slack $room $count]
}
foreach entry $late_gates {
  lassign $entry gate count
  for {set index 0} {$index < $count} {incr index} {
    buffer_clock_pin [$gate findITerm CLK] clkbuf_late_[incr delay_buffers]
  }
}
set stream [open $reports/5_cts_gate_delays.rpt w]
puts $stream [join $delayed "\n"]
close $stream
puts "cts: $delay_buffers buffers delay [llength [lsearch -all $delayed *buffers]] gate copies"
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -max_passes 10
estimate_parasitics -placement
repair_timing -hold -hold_margin 10 -max_buffer_percent 20

set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring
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
