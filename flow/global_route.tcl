read_db $::env(FLOW_BUILD)/5_cts.odb
set block [ord::get_db_block]
set reports $::env(FLOW_BUILD)/reports

source [file dirname [file normalize [info script]]]/libraries.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]

# layers
# Signals use M2 to M7, and the clock tree M5 and M6 with the tree's double spacing.
# M2 loses more to pin access and the followpin rails than the upper layers.
set_routing_layers -signal M2-M7 -clock M5-M6
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.20

proc route_incremental {} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(FLOW_BUILD)/reports/6_1_congestion_repair.rpt
}

pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports/6_1_congestion.rpt -verbose

# repair with global-route parasitics
set_placement_padding -global -left 1 -right 1
estimate_parasitics -global_routing
repair_design -slew_margin 10 -cap_margin 10
route_incremental

estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100 -max_passes 10
# The hold margin covers most of the change from global-route estimates to extracted
# parasitics. In route-4, 99% of the endpoints under 60 ps lost at most 8.9 ps at FF on
# extraction, and those that repair had left at its margin at most 12.8 ps, so 9 ps is
# taken and the ECO stage, which repairs on the extraction, mends the few left short.
# Each ps of margin here costs hundreds of buffers: 5,474 endpoints of route-4 lay
# under 18 ps at global route, against 10 under 15 ps.
#
# The register files' data inputs lose more than that: in route-8 the hold slack of
# their write data at FF fell from 9 ps or more at global route to 1.5 to 5 ps once
# extracted, and the ECO stage's hold buffers for them crowded the strip between the
# order checks' register files and the east edge, under the widened M5 straps, where its
# route left 71 markers. A first repair therefore gives the write clocks 6 ps more hold
# uncertainty than the SDC. The write address, enable and mask inputs are left out of it
# (their checks disabled for that repair only): the address comes through the long
# read-to-write path, and with them included a hold buffer on waddr_in[5] left a setup
# miss of 43 ps there. A second repair with the SDC's uncertainty then takes every
# endpoint. Neither change stays for the reports below.
set register_files [get_cells -filter "ref_name =~ fakeregfile*" *]
set write_clocks [get_pins -of_objects $register_files -filter "name == wclk"]
if {[llength $write_clocks] == 0} {
  error "global_route: no register file write clock found"
}
set held_checks {}
foreach pin [get_pins -of_objects $register_files -filter "direction == input"] {
  set name [get_property $pin lib_pin_name]
  if {[string match waddr_in* $name] || [string match wen_in* $name] || [string match wmask_in* $name]} {
    lappend held_checks [list [get_cells -of_objects $pin] $name]
  }
}
estimate_parasitics -global_routing
set_clock_uncertainty -hold 14 $write_clocks
foreach check $held_checks {
  lassign $check cell name
  set_disable_timing -from wclk -to $name $cell
}
repair_timing -hold -hold_margin 9 -max_buffer_percent 20
unset_clock_uncertainty -hold $write_clocks
foreach check $held_checks {
  lassign $check cell name
  unset_disable_timing -from wclk -to $name $cell
}
repair_timing -hold -hold_margin 9 -max_buffer_percent 20
route_incremental

check_placement -verbose
check_antennas -report_file $reports/6_1_antennas.rpt

# reports
estimate_parasitics -global_routing
set summary {}
foreach corner $::env(CORNERS) {
  lappend summary [format "%-6s setup WNS %7.1f ps  TNS %9.1f ps  hold WNS %7.1f ps  TNS %9.1f ps" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/6_1_grt_setup_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 > $reports/6_1_grt_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_1_grt_electrical.rpt
set stream [open $reports/6_1_grt_summary.rpt w]
puts $stream [join $summary "\n"]
close $stream
puts [join $summary "\n"]

write_guides $::env(FLOW_BUILD)/6_1_grt.guide
write_db $::env(FLOW_BUILD)/6_1_grt.odb
