read_db $::env(FLOW_BUILD)/3_pdn.odb
set block [ord::get_db_block]
set reports $::env(FLOW_BUILD)/reports
file mkdir $reports

# libraries and constraints
source [file dirname [file normalize [info script]]]/libraries.tcl
read_sdc $::env(FLOW_SDC)
source $::env(SET_RC_TCL)
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)

# ties, port buffers and a first sizing, so that the timing-driven placer starts
# from a netlist without gross slew and fanout misses
repair_tie_fanout -separation 0 [join $::env(TIELO_CELL_AND_PORT) /]
repair_tie_fanout -separation 0 [join $::env(TIEHI_CELL_AND_PORT) /]
buffer_ports
repair_timing -setup -skip_last_gasp -sequence "unbuffer,sizeup,swap,vt_swap"

# global placement, timing driven
global_placement -density 0.60 -timing_driven -routability_driven -pad_left 1 -pad_right 1

# scan chains, stitched by location
source [file dirname [file normalize [info script]]]/scan_stitch.tcl

# Every port buffer is moved to its pin. The timing-driven placer left some of
# them by their registers, with up to 120 um of wire on the port's own net,
# which the block's timing model holds as pin capacitance instead of a delay.
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    continue
  }
  set inst [[lindex $iterms 0] getInst]
  if {[string match BUF* [[$inst getMaster] getName]]} {
    at_pin $port $inst
  }
}
write_db $::env(FLOW_BUILD)/4_1_global_place.odb

# spare cells, tied low and dont_touch
source [file dirname [file normalize [info script]]]/spares.tcl

# electrical repair
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10

# setup repair, at most a few passes: placement estimates are rough
estimate_parasitics -placement
repair_timing -setup -repair_tns 50 -max_passes 5

# legal placement
# optimize_mirroring is not run: it takes nets of equal extent in the order of their
# memory addresses, so two runs of the same input can flip different cells.
detailed_placement
check_placement -verbose

# reports
estimate_parasitics -placement
set summary {}
foreach corner $::env(CORNERS) {
  lappend summary [format "%-6s setup WNS %7.1f ps  TNS %9.1f ps  hold WNS %7.1f ps" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner]]
}
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/4_place_setup_paths.rpt
report_checks -path_delay max -scenes slow -group_path_count 200 -format end > $reports/4_place_setup_ends.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 > $reports/4_place_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_place_electrical.rpt

# cell counts, Vt shares and utilization
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set counts [dict create cells 0 taps 0 macros 0 flops 0 clock_gates 0 buffers 0 LVT 0 RVT 0 SLVT 0]
set cell_area 0.0
set used_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  set used_area [expr {$used_area + $area}]
  if {[$master isBlock]} {
    dict incr counts macros
    continue
  }
  if {[$master getType] eq "CORE_WELLTAP"} {
    dict incr counts taps
    continue
  }
  dict incr counts cells
  set cell_area [expr {$cell_area + $area}]
  switch -glob $name {
    DFF* - SDF* {dict incr counts flops}
    ICG* {dict incr counts clock_gates}
    BUF* {dict incr counts buffers}
  }
  switch -glob $name {
    *_ASAP7_75t_L {dict incr counts LVT}
    *_ASAP7_75t_R {dict incr counts RVT}
    *_ASAP7_75t_SL {dict incr counts SLVT}
  }
}
dict for {key value} $counts {
  lappend summary [format "%-12s %7d" $key $value]
}
lappend summary [format "SLVT share   %7.1f %%" [expr {100.0 * [dict get $counts SLVT] / [dict get $counts cells]}]]
lappend summary [format "cell area    %7.0f um2" $cell_area]
lappend summary [format "utilization  %7.1f %% (cells, taps and macros over the core)" [expr {100.0 * $used_area / $core_area}]]

set stream [open $reports/4_place_summary.rpt w]
puts $stream [join $summary "\n"]
close $stream
puts [join $summary "\n"]

write_db $::env(FLOW_BUILD)/4_place.odb

# layout picture, drawn by klayout from a list of rectangles
set stream [open $::env(FLOW_BUILD)/4_place.shapes w]
puts $stream "unit $dbu"
puts $stream "die [[$block getDieArea] xMin] [[$block getDieArea] yMin] [[$block getDieArea] xMax] [[$block getDieArea] yMax]"
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "cell"}]
  puts $stream "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach net {VDD VSS} {
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] in {M5 M6 M7}} {
        puts $stream "[[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  puts $stream "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $stream
exec klayout -zz -r [file dirname [file normalize [info script]]]/picture.py \
  -rd shapes=$::env(FLOW_BUILD)/4_place.shapes -rd png=$::env(FLOW_BUILD)/4_place.png
