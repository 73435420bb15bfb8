# openroad -exit -no_splash tests/cases/eco_blocked_cell.tcl, with CASE_DB (routed database)
# and CASE_OUT (database to write); covers the cell nearest the core centre with obstructions
# on M1 to M3, over its pins and its wires, which no route can then clear
read_db $::env(CASE_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

set core [$block getCoreArea]
set x [expr {([$core xMin] + [$core xMax]) / 2}]
set y [expr {([$core yMin] + [$core yMax]) / 2}]
set cell NULL
set nearest 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [llength [$inst getITerms]] < 3} {
    continue
  }
  set box [$inst getBBox]
  set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
  if {$cell eq "NULL" || $distance < $nearest} {
    set cell $inst
    set nearest $distance
  }
}
if {$cell eq "NULL"} {
  error "eco_blocked_cell: no standard cell in $::env(CASE_DB)"
}

set box [$cell getBBox]
foreach layer {M1 M2 M3} {
  odb::dbObstruction_create $block [$tech findLayer $layer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
puts "eco_blocked_cell: M1 to M3 blocked over [$cell getName] ([[$cell getMaster] getName])"

write_db $::env(CASE_OUT)
