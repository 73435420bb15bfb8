read_db $::env(FLOW_BUILD)/6_3_eco.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source [file dirname [file normalize [info script]]]/net_names.tcl

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(FLOW_BUILD)/6_final.odb
write_def $::env(FLOW_BUILD)/6_final.def
write_verilog $::env(FLOW_BUILD)/6_final.v

# layout picture: cells, macros, grid straps, clock buffers and gates, and pins
set stream [open $::env(FLOW_BUILD)/6_final.shapes w]
puts $stream "unit $dbu"
puts $stream "die [[$block getDieArea] xMin] [[$block getDieArea] yMin] [[$block getDieArea] xMax] [[$block getDieArea] yMax]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set box [$inst getBBox]
  set kind [expr {[$master isBlock] ? "macro" : "cell"}]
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
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match clkbuf* [$inst getName]] || [string match ICG* $master]} {
    set box [$inst getBBox]
    puts $stream "clock [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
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
  -rd shapes=$::env(FLOW_BUILD)/6_final.shapes -rd png=$::env(FLOW_BUILD)/6_final.png
