read_db $::env(FLOW_BUILD)/6_2_route.odb
set block [ord::get_db_block]
set reports $::env(FLOW_BUILD)/reports

source [file dirname [file normalize [info script]]]/libraries.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]

# extracted parasitics, one rule set for both corners
define_process_corner -ext_model_index 0 X
proc extract {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc slacks {} {
  set found {}
  foreach corner $::env(CORNERS) {
    lappend found [format "%-6s setup WNS %7.1f ps  TNS %9.1f ps  hold WNS %7.1f ps  TNS %9.1f ps" $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  }
  return $found
}

extract $::env(FLOW_BUILD)/6_2_route.spef
set summary [list "routed" {*}[slacks]]
set worst_setup [sta::worst_slack -max]
set worst_hold [sta::worst_slack -min]

# Repair only where the routed block misses. Cells that the repair adds, resizes or
# moves lose their nets' wires, and only those nets are routed again.
if {$worst_setup < 0 || $worst_hold < 0} {
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  global_route -start_incremental
  if {$worst_setup < 0} {
    repair_timing -setup -repair_tns 100 -max_passes 5
  }
  repair_timing -hold -hold_margin 5 -max_buffer_percent 5
  set_placement_padding -global -left 1 -right 1
  detailed_placement

  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $reports/6_3_eco_congestion.rpt

  set_thread_count $::env(NUM_CORES)
  detailed_route \
    -bottom_routing_layer M2 \
    -top_routing_layer M7 \
    -output_drc $reports/6_3_eco_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1

  extract $::env(FLOW_BUILD)/6_3_eco.spef
  lappend summary "after the ECO, [dict size $touched] nets routed again" {*}[slacks]
} else {
  lappend summary "no miss, no change"
}

report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/6_3_eco_setup_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 > $reports/6_3_eco_hold_paths.rpt
set stream [open $reports/6_3_eco_summary.rpt w]
puts $stream [join $summary "\n"]
close $stream
puts [join $summary "\n"]

write_db $::env(FLOW_BUILD)/6_3_eco.odb
