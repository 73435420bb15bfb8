read_db $::env(FLOW_BUILD)/6_2_route.odb
set block [ord::get_db_block]
set reports $::env(FLOW_BUILD)/reports

# The database is written before the extraction, which drops the router's patches.
# Streamed from a database written after it, the GDS lacked 401 M2 shapes of the block.
write_db $::env(FLOW_BUILD)/6_3_eco.odb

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

# The misses of the routed block are reported, and the database stays as routed.
# A hold repair with an incremental route from this database rerouted every net on top
# of the old wires (2.2 million markers after the first pass, run route-1), most likely
# because the global routes are not in a database read from disk, so no repair is made
# here until that is solved.
lappend summary "no repair made, the database is kept as routed"
report_checks -path_delay min -scenes fast -group_path_count 100 -format end > $reports/6_3_eco_hold_ends.rpt
report_checks -path_delay max -scenes slow -group_path_count 100 -format end > $reports/6_3_eco_setup_ends.rpt

report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/6_3_eco_setup_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 > $reports/6_3_eco_hold_paths.rpt
set stream [open $reports/6_3_eco_summary.rpt w]
puts $stream [join $summary "\n"]
close $stream
puts [join $summary "\n"]

