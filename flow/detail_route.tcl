read_db $::env(FLOW_BUILD)/6_1_grt.odb
set reports $::env(FLOW_BUILD)/reports

source [file dirname [file normalize [info script]]]/libraries.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(SET_RC_TCL)

if {![grt::have_routes]} {
  error "detail_route: the database has no global routes"
}

set_routing_layers -signal M2-M7 -clock M5-M6
set_thread_count $::env(NUM_CORES)
detailed_route \
  -output_drc $reports/6_2_route_drc.rpt \
  -output_maze $::env(FLOW_BUILD)/6_2_maze.log \
  -droute_end_iter 64 \
  -verbose 1

check_antennas -report_file $reports/6_2_antennas.rpt

write_db $::env(FLOW_BUILD)/6_2_route.odb
