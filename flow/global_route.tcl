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
# The register files' write inputs lose more than that: in route-8 their hold slack at
# FF fell from 9 ps or more at global route to 1.5 to 5 ps once extracted, and the ECO
# stage's 29 hold buffers for them crowded the strip between the order checks' register
# files and the east edge, where its route left 71 markers. Their clocks therefore
# carry 6 ps more hold uncertainty during this repair only, which the reports below do
# not include.
set register_file_clocks [get_pins -of_objects [get_cells -filter "ref_name =~ fakeregfile*" *] \
  -filter "direction == input && name =~ *clk"]
if {[llength $register_file_clocks] == 0} {
  error "global_route: no register file clock pin found"
}
estimate_parasitics -global_routing
set_clock_uncertainty -hold 14 $register_file_clocks
repair_timing -hold -hold_margin 9 -max_buffer_percent 20
unset_clock_uncertainty -hold $register_file_clocks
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
